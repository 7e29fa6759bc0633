// Request queue of one lane. An accepted request is written straight into a circular
// buffer, and the oldest entry is offered to the arbiter of the bank that its index
// selects. When a bank grants it, the head moves into the grant register, which addresses
// the lane's profile memory, and one stage later it meets the profile word at the crossbar.
module lane_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [11:0] req_index,
  input  logic [7:0]  req_profile,
  input  logic [13:0] req_length,
  input  logic [1:0]  req_color,
  output logic        head_valid,
  output logic [11:0] head_index,
  input  logic [3:0]  head_grant,
  output logic        grant_valid,
  output logic [7:0]  grant_profile,
  output logic [9:0]  read_meter,
  output logic [13:0] read_length,
  output logic [1:0]  read_color
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 36;

  logic [ENTRY_WIDTH-1:0]   entries [QUEUE_DEPTH];
  logic [11:0]              following_index;
  logic [11:0]              head_popped;
  logic [11:0]              head_held;
  logic                     several;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [COUNT_WIDTH-1:0]   count_less;
  logic [COUNT_WIDTH-1:0]   count_more;
  logic [COUNT_WIDTH-1:0]   count_kept;
  logic [COUNT_WIDTH-1:0]   count_pushed;
  logic                     push;
  logic                     pop;
  logic                     head_kept;
  logic                     head_pushed;
  logic                     several_kept;
  logic                     several_pushed;
  logic                     ready_kept;
  logic                     ready_pushed;

  logic [7:0]  head_profile;
  logic [13:0] head_length;
  logic [1:0]  head_color;
  logic [9:0]  grant_meter;
  logic [13:0] grant_length;
  logic [1:0]  grant_color;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign push = req_valid && req_ready;
  assign pop = |head_grant;

  // The lane's valid input and the grant both arrive late in the cycle, so the count and
  // its flags are worked out from the count register for every outcome, and the pop and
  // then the push only pick one of them.
  assign count_less = count - 1'b1;
  assign count_more = count + 1'b1;
  assign count_kept = pop ? count_less : count;
  assign count_pushed = pop ? count : count_more;
  assign head_kept = pop ? count_less != '0 : count != '0;
  assign head_pushed = pop ? count != '0 : count_more != '0;
  assign several_kept = pop ? count_less > COUNT_WIDTH'(1) : count > COUNT_WIDTH'(1);
  assign several_pushed = pop ? count > COUNT_WIDTH'(1) : count_more > COUNT_WIDTH'(1);
  assign ready_kept = start && (pop ? count_less != COUNT_WIDTH'(QUEUE_DEPTH) : count != COUNT_WIDTH'(QUEUE_DEPTH));
  assign ready_pushed = start && (pop ? count != COUNT_WIDTH'(QUEUE_DEPTH) : count_more != COUNT_WIDTH'(QUEUE_DEPTH));
  assign count_next = push ? count_pushed : count_kept;

  // The free entry at the write pointer takes the pins in every ready cycle, so its enable
  // does not wait for the late valid input. Only the pointer moves on a push.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      entries[write_pointer] <= {req_index, req_profile, req_length, req_color};
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      several <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      head_valid <= push ? head_pushed : head_kept;
      several <= push ? several_pushed : several_kept;
      req_ready <= push ? ready_pushed : ready_kept;
    end
  end

  // The head's index also sits in a register of its own, so that the arbiters start from
  // a flop and not from the entry select.
  assign following_index = entries[advance(read_pointer)][35:24];

  // A grant comes late in the cycle, so the next head is chosen for both outcomes first.
  assign head_popped = several ? following_index : req_index;
  assign head_held = head_valid ? head_index : req_index;

  always_ff @(posedge clk) begin
    head_index <= pop ? head_popped : head_held;
  end

  assign head_profile = entries[read_pointer][23:16];
  assign head_length = entries[read_pointer][15:2];
  assign head_color = entries[read_pointer][1:0];

  // grant and profile-read stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    grant_profile <= head_profile;
    grant_meter <= head_index[11:2];
    grant_length <= head_length;
    grant_color <= head_color;
    read_meter <= grant_meter;
    read_length <= grant_length;
    read_color <= grant_color;
  end

endmodule

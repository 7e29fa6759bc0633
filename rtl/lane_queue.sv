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
  logic                     several;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     push;
  logic                     pop;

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
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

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
      head_valid <= count_next != '0;
      several <= count_next > COUNT_WIDTH'(1);
      req_ready <= start && count_next != COUNT_WIDTH'(QUEUE_DEPTH);
    end
  end

  // The head's index also sits in a register of its own, so that the arbiters start from
  // a flop and not from the entry select.
  assign following_index = entries[advance(read_pointer)][35:24];

  always_ff @(posedge clk) begin
    if (pop && several) begin
      head_index <= following_index;
    end else if (pop || !head_valid) begin
      head_index <= req_index;
    end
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

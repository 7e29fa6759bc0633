// Arbiter of one bank. The lane heads that name this bank and a pending management
// operation compete for one slot a cycle. Management goes first, and any requester whose
// meter this bank granted in the previous cycle is refused. The lanes are served
// round-robin from a pointer, and a lane that is first from the pointer but refused keeps
// the pointer, so it wins the next cycle.
module arbiter #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      head_valid,
  input  logic [3:0][11:0] head_index,
  input  logic [3:0]      lane_block,
  input  logic            manage_valid,
  input  logic [11:0]     manage_index,
  input  logic            sweep_req,
  output logic [3:0]      lane_grant,
  output logic            manage_grant,
  output logic            slot_valid,
  output logic            slot_manage,
  output logic [1:0]      slot_lane
);

  // The sweep request stays high until the bank has used the empty slot, about seven
  // cycles after the bubble, so the next bubble is held off for 15 cycles.
  localparam logic [3:0] BUBBLE_HOLDOFF = 4'd15;

  logic [9:0] last_meter;
  logic [1:0] pointer;
  logic       sweep_pending;
  logic [3:0] holdoff;
  logic       bubble;

  logic [3:0] request;
  logic [3:0] refused;
  logic [3:0] eligible;
  logic       manage_request;
  logic       manage_refused;
  logic       first_found;
  logic [1:0] first_lane;
  logic       winner_found;
  logic [1:0] winner_lane;
  logic       lane_wins;
  logic       slot_next;
  logic [9:0] slot_meter;
  logic [3:0][3:0] ahead;
  logic [3:0] first_hot;
  logic [3:0] winner_hot;

  function automatic logic [1:0] lane_number(input logic [3:0] hot);
    return {hot[3] || hot[2], hot[3] || hot[1]};
  endfunction

  // requests and the same-meter rule
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request[lane] = head_valid[lane] && head_index[lane][1:0] == BANK && !lane_block[lane];
      refused[lane] = slot_valid && head_index[lane][11:2] == last_meter;
    end
  end

  assign eligible = request & ~refused;
  assign manage_request = manage_valid && manage_index[1:0] == BANK;
  assign manage_refused = slot_valid && manage_index[11:2] == last_meter;

  // round-robin search from the pointer
  // The pointer is a register, so the lanes that come before each lane in the search are
  // known early. A lane then wins when it is eligible and no lane before it is, which keeps
  // the late same-meter refusal two gates from the grant.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[lane][other] = 2'(other - pointer) < 2'(lane - pointer);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_hot[lane] = request[lane] && !(|(request & ahead[lane]));
      winner_hot[lane] = eligible[lane] && !(|(eligible & ahead[lane]));
    end
  end

  assign first_found = |request;
  assign winner_found = |eligible;
  assign first_lane = first_found ? lane_number(first_hot) : pointer;
  assign winner_lane = winner_found ? lane_number(winner_hot) : pointer;

  // grants
  assign bubble = sweep_pending && holdoff == '0;
  assign manage_grant = manage_request && !manage_refused && !bubble;
  assign lane_wins = winner_found && !manage_grant && !bubble;
  assign lane_grant = winner_hot & {4{!manage_grant && !bubble}};
  assign slot_next = manage_grant || lane_wins;
  assign slot_meter = manage_grant ? manage_index[11:2] : head_index[winner_lane][11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_manage <= 1'b0;
      pointer <= '0;
    end else begin
      slot_valid <= slot_next;
      slot_manage <= manage_grant;
      if (|(first_hot & refused)) begin
        pointer <= first_lane;
      end else if (lane_wins) begin
        pointer <= winner_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_lane <= winner_lane;
    last_meter <= slot_meter;
  end

  // sweep bubble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      holdoff <= '0;
    end else begin
      sweep_pending <= sweep_req;
      if (bubble) begin
        holdoff <= BUBBLE_HOLDOFF;
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  distinct_meters : assert property (
    @(posedge clk) disable iff (!rst_n) (slot_valid && slot_next) |-> slot_meter != last_meter
  );

endmodule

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
  always_comb begin
    logic [1:0] lane;
    first_found = 1'b0;
    first_lane = pointer;
    winner_found = 1'b0;
    winner_lane = pointer;
    for (int offset = 0; offset < 4; offset++) begin
      lane = pointer + 2'(offset);
      if (request[lane] && !first_found) begin
        first_found = 1'b1;
        first_lane = lane;
      end
      if (eligible[lane] && !winner_found) begin
        winner_found = 1'b1;
        winner_lane = lane;
      end
    end
  end

  // grants
  assign bubble = sweep_pending && holdoff == '0;
  assign manage_grant = manage_request && !manage_refused && !bubble;
  assign lane_wins = winner_found && !manage_grant && !bubble;
  assign lane_grant = lane_wins ? 4'(1) << winner_lane : '0;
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
      if (first_found && refused[first_lane]) begin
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

// Two-rate three-color marking of one operation in B6
module bank_marker (
  input  logic        lane_op,
  input  logic        uncorrectable,
  input  logic [1:0]  color,
  input  logic        color_aware,
  input  logic [5:0]  actions,
  input  logic [19:0] committed_refilled,
  input  logic [19:0] committed_debited,
  input  logic        committed_below,
  input  logic [19:0] peak_refilled,
  input  logic [19:0] peak_debited,
  input  logic        peak_below,
  output logic [19:0] committed_next,
  output logic [19:0] peak_next,
  output logic [1:0]  result_color,
  output logic        result_mark,
  output logic        result_drop
);

  logic red;
  logic yellow;
  logic condemned;
  logic mode;

  // Revision 1: pre-color 3 marks a packet that the ingress pipeline drops anyway. It joins
  // the mode term, so such a packet is red in both modes and debits neither bucket, and it
  // forces the red drop. Neither term is gated by lane_op: the gates take the pre-color, mode
  // and actions as they stand on every cycle, and a result is read only with its valid.
  assign condemned = color == 2'd3;
  assign mode = color_aware || condemned;

  // Color
  assign red = uncorrectable || (mode && color[1]) || peak_below;
  assign yellow = !red && ((mode && color == 2'd1) || committed_below);

  always_comb begin
    if (red) begin
      result_color = 2'd2;
      result_mark = actions[4];
      result_drop = actions[5] || condemned;
    end else if (yellow) begin
      result_color = 2'd1;
      result_mark = actions[2];
      result_drop = actions[3];
    end else begin
      result_color = 2'd0;
      result_mark = actions[0];
      result_drop = actions[1];
    end
  end

  // Debit. Reads and initializations arrive with a zero refill and keep their tokens.
  assign committed_next = (lane_op && !red && !yellow) ? committed_debited : committed_refilled;
  assign peak_next = (lane_op && !red) ? peak_debited : peak_refilled;

endmodule

// One bucket over B5 and B6: the refilled count clamped at the burst, and its debit
module bank_bucket (
  input  logic        clk,
  input  logic [19:0] tokens,
  input  logic [19:0] burst,
  input  logic [13:0] length,
  input  logic        clamp,
  input  logic [20:0] add,
  output logic [19:0] refilled,
  output logic [19:0] debited,
  output logic        below
);

  logic        [19:0] tokens_q;
  logic        [19:0] burst_q;
  logic signed [20:0] tokens_over_burst_q;
  logic signed [20:0] tokens_over_length_q;
  logic signed [20:0] burst_over_length_q;
  logic        [19:0] sum;
  logic signed [21:0] sum_over_burst;
  logic signed [21:0] sum_over_length;
  logic               full;

  // B5 differences. They need the bypassed tokens but not the refill, so the token loop
  // has only two-input sums in B6.
  always_ff @(posedge clk) begin
    tokens_q <= tokens;
    burst_q <= burst;
    tokens_over_burst_q <= signed'({1'b0, tokens} - {1'b0, burst});
    tokens_over_length_q <= signed'({1'b0, tokens} - {7'd0, length});
    burst_over_length_q <= signed'({1'b0, burst} - {7'd0, length});
  end

  // B6 refill, clamp and debit
  assign sum = 20'(tokens_q + add);
  assign sum_over_burst = tokens_over_burst_q + signed'({1'b0, add});
  assign sum_over_length = tokens_over_length_q + signed'({1'b0, add});
  assign full = clamp && sum_over_burst >= 0;

  assign refilled = full ? burst_q : sum;
  assign debited = full ? burst_over_length_q[19:0] : sum_over_length[19:0];
  assign below = full ? burst_over_length_q < 0 : sum_over_length < 0;

endmodule

// Refill of one bucket over B4 and B5: the bytes that a rate of mantissa x 2^exponent bytes a
// tick adds over the elapsed ticks. A negative exponent also adds the fraction of a byte left
// over from the last update, taken from the product of the mantissa and the last time. The
// result saturates at 2^20, which is above every burst. The rate is taken a cycle ahead of the
// elapsed time, so that its multiples and masks are registered beside it.
module bank_refill (
  input  logic        clk,
  input  logic        enable,
  input  logic [11:0] mantissa,
  input  logic [4:0]  exponent,
  input  logic [15:0] elapsed,
  input  logic [14:0] last_low,
  output logic [20:0] add
);

  logic        active;
  logic [4:0]  fraction_bits;
  logic [14:0] fraction_mask;
  logic [13:0] single_q;
  logic [13:0] triple_q;
  logic [4:0]  exponent_q;
  logic [14:0] fraction_mask_q;
  logic [3:0][13:0] multiple;
  logic [27:0] elapsed_product;
  logic [14:0] last_product;
  logic [27:0] saturate_mask;
  logic [27:0] elapsed_product_q;
  logic [14:0] fraction_product_q;
  logic [4:0]  right_shift_q;
  logic [27:0] saturate_mask_q;
  logic [27:0] sum;
  logic [19:0] scaled;
  logic        saturate;

  // B3 rate. An exponent of -16 adds nothing, like a zero mantissa. An operation that adds
  // nothing registers a zero exponent too, not only zero multiples: a management operation
  // carries its lane's profile word, which may still be unknown, and the simulator makes a
  // zero sum shifted by an unknown amount unknown.
  assign active = enable && exponent != 5'b10000;
  assign fraction_bits = 5'(-exponent);

  for (genvar position = 0; position < 15; position++) begin : g_mask
    assign fraction_mask[position] = exponent[4] && (fraction_bits > 5'(position));
  end

  always_ff @(posedge clk) begin
    single_q <= active ? {2'd0, mantissa} : '0;
    triple_q <= active ? 14'({2'd0, mantissa} * 14'd3) : '0;
    exponent_q <= active ? exponent : '0;
    fraction_mask_q <= fraction_mask;
  end

  // B4 products in base 4, from the multiples registered in B3
  assign multiple = {triple_q, 14'(single_q << 1), single_q, 14'd0};

  always_comb begin
    elapsed_product = '0;
    for (int digit = 0; digit < 8; digit++) begin
      elapsed_product = elapsed_product + (28'(multiple[elapsed[2 * digit +: 2]]) << (2 * digit));
    end
  end

  always_comb begin
    last_product = '0;
    for (int digit = 0; digit < 7; digit++) begin
      last_product = last_product + (15'(multiple[last_low[2 * digit +: 2]]) << (2 * digit));
    end
    last_product = last_product + (15'(multiple[{1'b0, last_low[14]}]) << 14);
  end

  // Bit j of the sum saturates when j + exponent >= 20
  for (genvar position = 0; position < 28; position++) begin : g_saturate
    localparam int Threshold = 20 - position;
    assign saturate_mask[position] = int'(signed'(exponent_q)) >= Threshold;
  end

  always_ff @(posedge clk) begin
    elapsed_product_q <= elapsed_product;
    fraction_product_q <= last_product & fraction_mask_q;
    right_shift_q <= {exponent_q[4], ~exponent_q[3:0]};
    saturate_mask_q <= saturate_mask;
  end

  // B5 sum, then the sum times 2^15 shifted right by 15 - exponent (0 to 31)
  assign sum = elapsed_product_q + {13'd0, fraction_product_q};
  assign scaled = 20'({sum, 15'd0} >> right_shift_q);
  assign saturate = |(sum & saturate_mask_q);

  always_ff @(posedge clk) begin
    if (saturate) begin
      add <= 21'h100000;
    end else begin
      add <= {1'b0, scaled};
    end
  end

endmodule

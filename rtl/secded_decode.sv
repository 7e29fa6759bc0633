// Single-error correction and double-error detection from a syndrome
module secded_decode (
  input  logic [55:0] data_in,
  input  logic [6:0]  syndrome,
  output logic [55:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  for (genvar index = 0; index < 56; index++) begin : g_flip
    assign data_out[index] = data_in[index] ^ (syndrome == secded_pkg::Columns[index]);
  end

  // Every odd syndrome but all-ones names one bit of [62:0]
  assign corrected = (^syndrome) & ~(&syndrome);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule

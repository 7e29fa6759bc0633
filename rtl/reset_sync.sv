// Reset synchronizer; the reset asserts and releases two clock edges after the pin
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_n)
  );

endmodule

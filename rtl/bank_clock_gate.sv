// Clock gate of one register-file clock pin: the kit's integrated clock gate. The enable is
// latched while the clock is low, so the gated clock passes whole high phases only, and the test
// enable opens the gate in scan shift. The cell is sized for the file's 25 fF clock pin (an x1
// gives about 330 ps of transition there at the slow corner; this one about 85 ps).
module bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

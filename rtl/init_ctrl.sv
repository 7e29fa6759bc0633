// Start-up after core reset, with the profile clear and the banks' reset registers
module init_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bank_init_done,
  output logic [3:0] bank_rst_n,
  output logic       profile_clear,
  output logic [7:0] profile_clear_row,
  output logic       start,
  output logic       run
);

  logic [8:0] clear_count;
  logic       banks_ready;

  // one register per bank, so that the reset reaches each partition flop to flop
  always_ff @(posedge clk) begin
    bank_rst_n <= {4{rst_n}};
  end

  // profile clear, one row of all four copies a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (profile_clear) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign profile_clear = rst_n && !clear_count[8];
  assign profile_clear_row = clear_count[7:0];

  // lanes open once the profiles and all four banks are clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
      run <= 1'b0;
    end else begin
      banks_ready <= &bank_init_done;
      run <= start;
    end
  end

  assign start = clear_count[8] && banks_ready;

endmodule

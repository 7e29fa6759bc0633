// Tick prescaler and time counter, with the copy delayed for the banks
module time_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  tick_select,
  output logic [15:0] time_value,
  output logic [15:0] bank_time
);

  logic [9:0]  prescaler;
  logic [9:0]  tick_limit;
  logic [15:0] time_granted;
  logic [15:0] time_profiled;

  // 2^k - 1
  assign tick_limit = 10'((11'd1 << tick_select) - 11'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      prescaler <= '0;
      time_value <= '0;
    end else if (prescaler >= tick_limit) begin
      prescaler <= '0;
      time_value <= time_value + 16'd1;
    end else begin
      prescaler <= prescaler + 10'd1;
    end
  end

  // An operation is metered with the time of its arbitration cycle. It reaches the bank
  // three edges later (grant, profile read, crossbar), so the time follows it through three
  // registers.
  always_ff @(posedge clk) begin
    time_granted <= time_value;
    time_profiled <= time_granted;
    bank_time <= time_profiled;
  end

endmodule

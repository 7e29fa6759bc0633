// One meter memory: 128 words of 64 bits, one read and one write port on the core clock. Each
// port's clock comes through a clock gate of its own, open in the cycles before the edges at
// which the port is used, and in scan shift.
module bank_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_word,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_word
);

  logic read_clock;
  logic write_clock;

  bank_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  bank_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_word),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

`ifndef SYNTHESIS
  // Gate checks, in simulation only. The rising edges of each gated clock are counted and
  // compared at the falling edge of the core clock with the port's enable at the rising edge
  // before it. Every edge at which ren_in or wen_in is high must reach the file, the
  // initialization's writes under reset included. The write gate takes the exact enable, so
  // outside scan shift an edge reaches the file's write clock only when the file is written.
  // The read gate's enable is wider (meter_bank), so it has no such converse. An unknown
  // enable or test enable, as before the first reset edge, is not judged.
  logic [1:0] read_edges;
  logic [1:0] write_edges;
  logic [1:0] read_edges_seen;
  logic [1:0] write_edges_seen;
  logic       read_used;
  logic       write_used;
  logic       shifting;

  initial begin
    read_edges = '0;
    write_edges = '0;
    read_edges_seen = '0;
    write_edges_seen = '0;
  end

  always @(posedge read_clock) begin
    read_edges <= read_edges + 2'd1;
  end

  always @(posedge write_clock) begin
    write_edges <= write_edges + 2'd1;
  end

  always @(posedge clk) begin
    read_used <= read_enable;
    write_used <= write_enable;
    shifting <= scan_en;
  end

  always @(negedge clk) begin
    if (read_used === 1'b1 && read_edges === read_edges_seen) begin
      $error("bank_store %m: ren_in was high at an edge that its clock gate held back");
    end
    if (write_used === 1'b1 && write_edges === write_edges_seen) begin
      $error("bank_store %m: wen_in was high at an edge that its clock gate held back");
    end
    if (write_used === 1'b0 && shifting === 1'b0 && write_edges !== write_edges_seen) begin
      $error("bank_store %m: the write clock gate passed an edge at which wen_in was low");
    end
    read_edges_seen = read_edges;
    write_edges_seen = write_edges;
  end
`endif

endmodule

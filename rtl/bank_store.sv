// One meter memory: 128 words of 64 bits, one read and one write port on the core clock
module bank_store (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_word,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_word
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_word),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

endmodule

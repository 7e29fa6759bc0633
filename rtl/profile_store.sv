// Profile memory of one lane, with the select between lane reads, clearing and management
module profile_store (
  input  logic         clk,
  input  logic         lane_read,
  input  logic [7:0]   lane_profile,
  input  logic         clear,
  input  logic [7:0]   clear_row,
  input  logic         manage_write,
  input  logic         manage_read,
  input  logic [7:0]   manage_profile,
  input  logic [127:0] manage_data,
  output logic [127:0] read_data
);

  logic       enable;
  logic       write;
  logic [7:0] address;

  assign enable = lane_read || clear || manage_write || manage_read;
  assign write = clear || manage_write;

  always_comb begin
    if (clear) begin
      address = clear_row;
    end else if (manage_write || manage_read) begin
      address = manage_profile;
    end else begin
      address = lane_profile;
    end
  end

  // The staging words are zero from reset until initialization is done, so clearing
  // writes them and needs no data select of its own.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (manage_data),
    .rd_out  (read_data)
  );

endmodule

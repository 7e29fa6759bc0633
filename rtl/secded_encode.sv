// Check bits of a 56-bit meter word
module secded_encode (
  input  logic [55:0] data,
  output logic [6:0]  check
);

  logic [6:0][55:0] rows;

  for (genvar index = 0; index < 56; index++) begin : g_column
    for (genvar row = 0; row < 7; row++) begin : g_row
      assign rows[row][index] = data[index] & secded_pkg::Columns[index][row];
    end
  end

  for (genvar row = 0; row < 7; row++) begin : g_check
    assign check[row] = ^rows[row];
  end

endmodule

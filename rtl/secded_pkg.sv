// Hsiao (63,56) SEC-DED code of the meter word
package secded_pkg;

  localparam int DataBits = 56;
  localparam int CheckBits = 7;

  function automatic int ones(int value);
    int count;
    count = 0;
    for (int position = 0; position < CheckBits; position++) begin
      count += (value >> position) & 1;
    end
    return count;
  endfunction

  // Data bit columns are every weight-3 column and then every weight-5 column, each group in
  // increasing order. That uses all 56 odd-weight columns above weight 1 except all-ones, so
  // each check bit covers exactly 30 data bits.
  function automatic logic [DataBits-1:0][CheckBits-1:0] build_columns();
    logic [DataBits-1:0][CheckBits-1:0] result;
    int found;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 2 ** CheckBits; value++) begin
        if (ones(value) == weight) begin
          result[found] = CheckBits'(value);
          found++;
        end
      end
    end
    return result;
  endfunction

  localparam logic [DataBits-1:0][CheckBits-1:0] Columns = build_columns();

endpackage

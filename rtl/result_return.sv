// Result return: the four banks' one-hot results are merged per lane and registered twice
module result_return (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] bank_valid,
  input  logic [3:0][1:0] bank_color,
  input  logic [3:0]      bank_mark,
  input  logic [3:0]      bank_drop,
  output logic [3:0]      lane_valid,
  output logic [3:0][1:0] lane_color,
  output logic [3:0]      lane_mark,
  output logic [3:0]      lane_drop
);

  logic [3:0]      merged_valid;
  logic [3:0][1:0] merged_color;
  logic [3:0]      merged_mark;
  logic [3:0]      merged_drop;
  logic [3:0]      return_valid;
  logic [3:0][1:0] return_color;
  logic [3:0]      return_mark;
  logic [3:0]      return_drop;

  // merge by lane
  always_comb begin
    merged_valid = '0;
    merged_color = '0;
    merged_mark = '0;
    merged_drop = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_valid[bank][lane]) begin
          merged_valid[lane] = 1'b1;
          merged_color[lane] = merged_color[lane] | bank_color[bank];
          merged_mark[lane] = merged_mark[lane] | bank_mark[bank];
          merged_drop[lane] = merged_drop[lane] | bank_drop[bank];
        end
      end
    end
  end

  // return and lane output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      lane_valid <= '0;
    end else begin
      return_valid <= merged_valid;
      lane_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_color <= merged_color;
    return_mark <= merged_mark;
    return_drop <= merged_drop;
    lane_color <= return_color;
    lane_mark <= return_mark;
    lane_drop <= return_drop;
  end

endmodule

// Crossbar select and operation register of one bank
module crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_valid,
  input  logic             slot_manage,
  input  logic [1:0]       slot_lane,
  input  logic [3:0][9:0]  lane_meter,
  input  logic [3:0][13:0] lane_length,
  input  logic [3:0][1:0]  lane_color,
  input  logic [3:0][127:0] lane_profile,
  input  logic [1:0]       manage_kind,
  input  logic [9:0]       manage_meter,
  input  logic [19:0]      manage_committed,
  input  logic [19:0]      manage_peak,
  input  logic             manage_inject,
  input  logic [62:0]      inject_mask,
  output logic             op_valid,
  output logic [1:0]       op_kind,
  output logic [1:0]       op_lane,
  output logic [9:0]       op_meter,
  output logic [13:0]      op_length,
  output logic [1:0]       op_color,
  output logic [11:0]      op_committed_mantissa,
  output logic [4:0]       op_committed_exponent,
  output logic [11:0]      op_peak_mantissa,
  output logic [4:0]       op_peak_exponent,
  output logic [19:0]      op_committed_burst,
  output logic [19:0]      op_peak_burst,
  output logic             op_color_aware,
  output logic [5:0]       op_actions,
  output logic [62:0]      op_inject
);

  logic         select_valid;
  logic         select_manage;
  logic [1:0]   select_lane;
  logic [127:0] profile;
  logic         inject_enable;

  // grant delayed to the profile word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_manage <= slot_manage;
    select_lane <= slot_lane;
  end

  assign profile = lane_profile[select_lane];

  // operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      inject_enable <= 1'b0;
    end else begin
      op_valid <= select_valid;
      inject_enable <= select_valid && select_manage && manage_inject;
    end
  end

  // A management operation uses only the kind, meter and the two token fields, so the
  // other fields keep the selected lane's values to save the wider select.
  always_ff @(posedge clk) begin
    op_kind <= select_manage ? manage_kind : 2'd0;
    op_lane <= select_lane;
    op_meter <= select_manage ? manage_meter : lane_meter[select_lane];
    op_length <= lane_length[select_lane];
    op_color <= lane_color[select_lane];
    op_committed_mantissa <= profile[11:0];
    op_committed_exponent <= profile[16:12];
    op_peak_mantissa <= profile[43:32];
    op_peak_exponent <= profile[48:44];
    op_committed_burst <= select_manage ? manage_committed : profile[83:64];
    op_peak_burst <= select_manage ? manage_peak : profile[115:96];
    op_color_aware <= profile[84];
    op_actions <= profile[121:116];
  end

  // The mask is held steady while its initialize is in flight, so only the enable is
  // registered here.
  assign op_inject = inject_enable ? inject_mask : '0;

endmodule

// Traffic meter and policer for four ingress lanes. Each lane queues its requests and
// offers the oldest to the arbiter of the bank that its meter index selects. A granted
// request reads its lane's profile copy, crosses to its bank through the crossbar register
// and is metered there, and its result returns to the lane 12 cycles after acceptance
// when uncontended. The register port runs on its own clock.
module policer #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_req_valid,
  output logic        lane0_req_ready,
  input  logic [11:0] lane0_req_index,
  input  logic [7:0]  lane0_req_profile,
  input  logic [13:0] lane0_req_length,
  input  logic [1:0]  lane0_req_color,
  output logic        lane0_res_valid,
  output logic [1:0]  lane0_res_color,
  output logic        lane0_res_mark,
  output logic        lane0_res_drop,
  input  logic        lane1_req_valid,
  output logic        lane1_req_ready,
  input  logic [11:0] lane1_req_index,
  input  logic [7:0]  lane1_req_profile,
  input  logic [13:0] lane1_req_length,
  input  logic [1:0]  lane1_req_color,
  output logic        lane1_res_valid,
  output logic [1:0]  lane1_res_color,
  output logic        lane1_res_mark,
  output logic        lane1_res_drop,
  input  logic        lane2_req_valid,
  output logic        lane2_req_ready,
  input  logic [11:0] lane2_req_index,
  input  logic [7:0]  lane2_req_profile,
  input  logic [13:0] lane2_req_length,
  input  logic [1:0]  lane2_req_color,
  output logic        lane2_res_valid,
  output logic [1:0]  lane2_res_color,
  output logic        lane2_res_mark,
  output logic        lane2_res_drop,
  input  logic        lane3_req_valid,
  output logic        lane3_req_ready,
  input  logic [11:0] lane3_req_index,
  input  logic [7:0]  lane3_req_profile,
  input  logic [13:0] lane3_req_length,
  input  logic [1:0]  lane3_req_color,
  output logic        lane3_res_valid,
  output logic [1:0]  lane3_res_color,
  output logic        lane3_res_mark,
  output logic        lane3_res_drop,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset_n;
  logic mgmt_reset_n;

  // start-up
  logic [3:0] bank_rst_n;
  logic [3:0] bank_init_done;
  logic       profile_clear;
  logic [7:0] profile_clear_row;
  logic       start;
  logic       run;

  // time
  logic [3:0]  tick_select;
  logic [15:0] time_value;
  logic [15:0] bank_time;

  // lanes
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][11:0]  req_index;
  logic [3:0][7:0]   req_profile;
  logic [3:0][13:0]  req_length;
  logic [3:0][1:0]   req_color;
  logic [3:0]        head_valid;
  logic [3:0][11:0]  head_index;
  logic [3:0][3:0]   head_grant;
  logic [3:0]        grant_valid;
  logic [3:0][7:0]   grant_profile;
  logic [3:0][9:0]   read_meter;
  logic [3:0][13:0]  read_length;
  logic [3:0][1:0]   read_color;
  logic [3:0][127:0] profile_word;
  logic [3:0]        res_valid;
  logic [3:0][1:0]   res_color;
  logic [3:0]        res_mark;
  logic [3:0]        res_drop;

  // banks
  logic [3:0][3:0]  lane_grant;
  logic [3:0]       manage_grant;
  logic [3:0]       slot_valid;
  logic [3:0]       slot_manage;
  logic [3:0][1:0]  slot_lane;
  logic [3:0]       op_valid;
  logic [3:0][1:0]  op_kind;
  logic [3:0][1:0]  op_lane;
  logic [3:0][9:0]  op_meter;
  logic [3:0][13:0] op_length;
  logic [3:0][1:0]  op_color;
  logic [3:0][11:0] op_committed_mantissa;
  logic [3:0][4:0]  op_committed_exponent;
  logic [3:0][11:0] op_peak_mantissa;
  logic [3:0][4:0]  op_peak_exponent;
  logic [3:0][19:0] op_committed_burst;
  logic [3:0][19:0] op_peak_burst;
  logic [3:0]       op_color_aware;
  logic [3:0][5:0]  op_actions;
  logic [3:0][62:0] op_inject;
  logic [3:0][3:0]  bank_res_valid;
  logic [3:0][1:0]  bank_res_color;
  logic [3:0]       bank_res_mark;
  logic [3:0]       bank_res_drop;
  logic [3:0]       bank_rd_valid;
  logic [3:0][19:0] bank_rd_committed;
  logic [3:0][19:0] bank_rd_peak;
  logic [3:0][15:0] bank_rd_time;
  logic [3:0]       sweep_req;
  logic [3:0]       ecc_op_corrected;
  logic [3:0]       ecc_op_uncorrectable;
  logic [3:0][9:0]  ecc_op_meter;
  logic [3:0]       ecc_sweep_corrected;
  logic [3:0]       ecc_sweep_uncorrectable;
  logic [3:0][9:0]  ecc_sweep_meter;

  // register port
  logic             port_request;
  logic             port_write;
  logic [15:2]      port_addr;
  logic [31:0]      port_wdata;
  logic             port_done;
  logic [31:0]      port_rdata;
  logic             block_all;
  logic [3:0]       block_lane;
  logic [3:0]       lane_block;
  logic             profile_write;
  logic [3:0]       profile_read;
  logic [7:0]       profile_number;
  logic [127:0]     profile_data;
  logic             meter_valid;
  logic [11:0]      meter_index;
  logic [1:0]       meter_kind;
  logic [19:0]      meter_committed;
  logic [19:0]      meter_peak;
  logic             meter_inject;
  logic [62:0]      inject_mask;
  logic [15:0]      ecc_corrected;
  logic [15:0]      ecc_uncorrectable;
  logic [12:0]      ecc_last;
  logic             ecc_clear_corrected;
  logic             ecc_clear_uncorrectable;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_pin_n (mgmt_rst_n),
    .rst_n     (mgmt_reset_n)
  );

  init_ctrl u_init (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .bank_init_done    (bank_init_done),
    .bank_rst_n        (bank_rst_n),
    .profile_clear     (profile_clear),
    .profile_clear_row (profile_clear_row),
    .start             (start),
    .run               (run)
  );

  time_counter u_time (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .run         (run),
    .tick_select (tick_select),
    .time_value  (time_value),
    .bank_time   (bank_time)
  );

  // lane pins
  assign req_valid = {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
  assign req_index = {lane3_req_index, lane2_req_index, lane1_req_index, lane0_req_index};
  assign req_profile = {lane3_req_profile, lane2_req_profile, lane1_req_profile, lane0_req_profile};
  assign req_length = {lane3_req_length, lane2_req_length, lane1_req_length, lane0_req_length};
  assign req_color = {lane3_req_color, lane2_req_color, lane1_req_color, lane0_req_color};
  assign lane0_req_ready = req_ready[0];
  assign lane0_res_valid = res_valid[0];
  assign lane0_res_color = res_color[0];
  assign lane0_res_mark = res_mark[0];
  assign lane0_res_drop = res_drop[0];
  assign lane1_req_ready = req_ready[1];
  assign lane1_res_valid = res_valid[1];
  assign lane1_res_color = res_color[1];
  assign lane1_res_mark = res_mark[1];
  assign lane1_res_drop = res_drop[1];
  assign lane2_req_ready = req_ready[2];
  assign lane2_res_valid = res_valid[2];
  assign lane2_res_color = res_color[2];
  assign lane2_res_mark = res_mark[2];
  assign lane2_res_drop = res_drop[2];
  assign lane3_req_ready = req_ready[3];
  assign lane3_res_valid = res_valid[3];
  assign lane3_res_color = res_color[3];
  assign lane3_res_mark = res_mark[3];
  assign lane3_res_drop = res_drop[3];

  // request queues
  assign head_grant[0] = {lane_grant[3][0], lane_grant[2][0], lane_grant[1][0], lane_grant[0][0]};
  assign lane_block[0] = block_all || block_lane[0];

  lane_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (start),
    .req_valid     (req_valid[0]),
    .req_ready     (req_ready[0]),
    .req_index     (req_index[0]),
    .req_profile   (req_profile[0]),
    .req_length    (req_length[0]),
    .req_color     (req_color[0]),
    .head_valid    (head_valid[0]),
    .head_index    (head_index[0]),
    .head_grant    (head_grant[0]),
    .grant_valid   (grant_valid[0]),
    .grant_profile (grant_profile[0]),
    .read_meter    (read_meter[0]),
    .read_length   (read_length[0]),
    .read_color    (read_color[0])
  );

  assign head_grant[1] = {lane_grant[3][1], lane_grant[2][1], lane_grant[1][1], lane_grant[0][1]};
  assign lane_block[1] = block_all || block_lane[1];

  lane_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (start),
    .req_valid     (req_valid[1]),
    .req_ready     (req_ready[1]),
    .req_index     (req_index[1]),
    .req_profile   (req_profile[1]),
    .req_length    (req_length[1]),
    .req_color     (req_color[1]),
    .head_valid    (head_valid[1]),
    .head_index    (head_index[1]),
    .head_grant    (head_grant[1]),
    .grant_valid   (grant_valid[1]),
    .grant_profile (grant_profile[1]),
    .read_meter    (read_meter[1]),
    .read_length   (read_length[1]),
    .read_color    (read_color[1])
  );

  assign head_grant[2] = {lane_grant[3][2], lane_grant[2][2], lane_grant[1][2], lane_grant[0][2]};
  assign lane_block[2] = block_all || block_lane[2];

  lane_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (start),
    .req_valid     (req_valid[2]),
    .req_ready     (req_ready[2]),
    .req_index     (req_index[2]),
    .req_profile   (req_profile[2]),
    .req_length    (req_length[2]),
    .req_color     (req_color[2]),
    .head_valid    (head_valid[2]),
    .head_index    (head_index[2]),
    .head_grant    (head_grant[2]),
    .grant_valid   (grant_valid[2]),
    .grant_profile (grant_profile[2]),
    .read_meter    (read_meter[2]),
    .read_length   (read_length[2]),
    .read_color    (read_color[2])
  );

  assign head_grant[3] = {lane_grant[3][3], lane_grant[2][3], lane_grant[1][3], lane_grant[0][3]};
  assign lane_block[3] = block_all || block_lane[3];

  lane_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (start),
    .req_valid     (req_valid[3]),
    .req_ready     (req_ready[3]),
    .req_index     (req_index[3]),
    .req_profile   (req_profile[3]),
    .req_length    (req_length[3]),
    .req_color     (req_color[3]),
    .head_valid    (head_valid[3]),
    .head_index    (head_index[3]),
    .head_grant    (head_grant[3]),
    .grant_valid   (grant_valid[3]),
    .grant_profile (grant_profile[3]),
    .read_meter    (read_meter[3]),
    .read_length   (read_length[3]),
    .read_color    (read_color[3])
  );

  // profile copies
  profile_store u_profile0 (
    .clk            (core_clk),
    .lane_read      (grant_valid[0]),
    .lane_profile   (grant_profile[0]),
    .clear          (profile_clear),
    .clear_row      (profile_clear_row),
    .manage_write   (profile_write),
    .manage_read    (profile_read[0]),
    .manage_profile (profile_number),
    .manage_data    (profile_data),
    .read_data      (profile_word[0])
  );

  profile_store u_profile1 (
    .clk            (core_clk),
    .lane_read      (grant_valid[1]),
    .lane_profile   (grant_profile[1]),
    .clear          (profile_clear),
    .clear_row      (profile_clear_row),
    .manage_write   (profile_write),
    .manage_read    (profile_read[1]),
    .manage_profile (profile_number),
    .manage_data    (profile_data),
    .read_data      (profile_word[1])
  );

  profile_store u_profile2 (
    .clk            (core_clk),
    .lane_read      (grant_valid[2]),
    .lane_profile   (grant_profile[2]),
    .clear          (profile_clear),
    .clear_row      (profile_clear_row),
    .manage_write   (profile_write),
    .manage_read    (profile_read[2]),
    .manage_profile (profile_number),
    .manage_data    (profile_data),
    .read_data      (profile_word[2])
  );

  profile_store u_profile3 (
    .clk            (core_clk),
    .lane_read      (grant_valid[3]),
    .lane_profile   (grant_profile[3]),
    .clear          (profile_clear),
    .clear_row      (profile_clear_row),
    .manage_write   (profile_write),
    .manage_read    (profile_read[3]),
    .manage_profile (profile_number),
    .manage_data    (profile_data),
    .read_data      (profile_word[3])
  );

  // arbiters
  arbiter #(
    .BANK (2'd0)
  ) u_arbiter0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .lane_block   (lane_block),
    .manage_valid (meter_valid),
    .manage_index (meter_index),
    .sweep_req    (sweep_req[0]),
    .lane_grant   (lane_grant[0]),
    .manage_grant (manage_grant[0]),
    .slot_valid   (slot_valid[0]),
    .slot_manage  (slot_manage[0]),
    .slot_lane    (slot_lane[0])
  );

  arbiter #(
    .BANK (2'd1)
  ) u_arbiter1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .lane_block   (lane_block),
    .manage_valid (meter_valid),
    .manage_index (meter_index),
    .sweep_req    (sweep_req[1]),
    .lane_grant   (lane_grant[1]),
    .manage_grant (manage_grant[1]),
    .slot_valid   (slot_valid[1]),
    .slot_manage  (slot_manage[1]),
    .slot_lane    (slot_lane[1])
  );

  arbiter #(
    .BANK (2'd2)
  ) u_arbiter2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .lane_block   (lane_block),
    .manage_valid (meter_valid),
    .manage_index (meter_index),
    .sweep_req    (sweep_req[2]),
    .lane_grant   (lane_grant[2]),
    .manage_grant (manage_grant[2]),
    .slot_valid   (slot_valid[2]),
    .slot_manage  (slot_manage[2]),
    .slot_lane    (slot_lane[2])
  );

  arbiter #(
    .BANK (2'd3)
  ) u_arbiter3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .lane_block   (lane_block),
    .manage_valid (meter_valid),
    .manage_index (meter_index),
    .sweep_req    (sweep_req[3]),
    .lane_grant   (lane_grant[3]),
    .manage_grant (manage_grant[3]),
    .slot_valid   (slot_valid[3]),
    .slot_manage  (slot_manage[3]),
    .slot_lane    (slot_lane[3])
  );

  // crossbar
  crossbar u_crossbar0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slot_valid            (slot_valid[0]),
    .slot_manage           (slot_manage[0]),
    .slot_lane             (slot_lane[0]),
    .lane_meter            (read_meter),
    .lane_length           (read_length),
    .lane_color            (read_color),
    .lane_profile          (profile_word),
    .manage_kind           (meter_kind),
    .manage_meter          (meter_index[11:2]),
    .manage_committed      (meter_committed),
    .manage_peak           (meter_peak),
    .manage_inject         (meter_inject),
    .inject_mask           (inject_mask),
    .op_valid              (op_valid[0]),
    .op_kind               (op_kind[0]),
    .op_lane               (op_lane[0]),
    .op_meter              (op_meter[0]),
    .op_length             (op_length[0]),
    .op_color              (op_color[0]),
    .op_committed_mantissa (op_committed_mantissa[0]),
    .op_committed_exponent (op_committed_exponent[0]),
    .op_peak_mantissa      (op_peak_mantissa[0]),
    .op_peak_exponent      (op_peak_exponent[0]),
    .op_committed_burst    (op_committed_burst[0]),
    .op_peak_burst         (op_peak_burst[0]),
    .op_color_aware        (op_color_aware[0]),
    .op_actions            (op_actions[0]),
    .op_inject             (op_inject[0])
  );

  crossbar u_crossbar1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slot_valid            (slot_valid[1]),
    .slot_manage           (slot_manage[1]),
    .slot_lane             (slot_lane[1]),
    .lane_meter            (read_meter),
    .lane_length           (read_length),
    .lane_color            (read_color),
    .lane_profile          (profile_word),
    .manage_kind           (meter_kind),
    .manage_meter          (meter_index[11:2]),
    .manage_committed      (meter_committed),
    .manage_peak           (meter_peak),
    .manage_inject         (meter_inject),
    .inject_mask           (inject_mask),
    .op_valid              (op_valid[1]),
    .op_kind               (op_kind[1]),
    .op_lane               (op_lane[1]),
    .op_meter              (op_meter[1]),
    .op_length             (op_length[1]),
    .op_color              (op_color[1]),
    .op_committed_mantissa (op_committed_mantissa[1]),
    .op_committed_exponent (op_committed_exponent[1]),
    .op_peak_mantissa      (op_peak_mantissa[1]),
    .op_peak_exponent      (op_peak_exponent[1]),
    .op_committed_burst    (op_committed_burst[1]),
    .op_peak_burst         (op_peak_burst[1]),
    .op_color_aware        (op_color_aware[1]),
    .op_actions            (op_actions[1]),
    .op_inject             (op_inject[1])
  );

  crossbar u_crossbar2 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slot_valid            (slot_valid[2]),
    .slot_manage           (slot_manage[2]),
    .slot_lane             (slot_lane[2]),
    .lane_meter            (read_meter),
    .lane_length           (read_length),
    .lane_color            (read_color),
    .lane_profile          (profile_word),
    .manage_kind           (meter_kind),
    .manage_meter          (meter_index[11:2]),
    .manage_committed      (meter_committed),
    .manage_peak           (meter_peak),
    .manage_inject         (meter_inject),
    .inject_mask           (inject_mask),
    .op_valid              (op_valid[2]),
    .op_kind               (op_kind[2]),
    .op_lane               (op_lane[2]),
    .op_meter              (op_meter[2]),
    .op_length             (op_length[2]),
    .op_color              (op_color[2]),
    .op_committed_mantissa (op_committed_mantissa[2]),
    .op_committed_exponent (op_committed_exponent[2]),
    .op_peak_mantissa      (op_peak_mantissa[2]),
    .op_peak_exponent      (op_peak_exponent[2]),
    .op_committed_burst    (op_committed_burst[2]),
    .op_peak_burst         (op_peak_burst[2]),
    .op_color_aware        (op_color_aware[2]),
    .op_actions            (op_actions[2]),
    .op_inject             (op_inject[2])
  );

  crossbar u_crossbar3 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slot_valid            (slot_valid[3]),
    .slot_manage           (slot_manage[3]),
    .slot_lane             (slot_lane[3]),
    .lane_meter            (read_meter),
    .lane_length           (read_length),
    .lane_color            (read_color),
    .lane_profile          (profile_word),
    .manage_kind           (meter_kind),
    .manage_meter          (meter_index[11:2]),
    .manage_committed      (meter_committed),
    .manage_peak           (meter_peak),
    .manage_inject         (meter_inject),
    .inject_mask           (inject_mask),
    .op_valid              (op_valid[3]),
    .op_kind               (op_kind[3]),
    .op_lane               (op_lane[3]),
    .op_meter              (op_meter[3]),
    .op_length             (op_length[3]),
    .op_color              (op_color[3]),
    .op_committed_mantissa (op_committed_mantissa[3]),
    .op_committed_exponent (op_committed_exponent[3]),
    .op_peak_mantissa      (op_peak_mantissa[3]),
    .op_peak_exponent      (op_peak_exponent[3]),
    .op_committed_burst    (op_committed_burst[3]),
    .op_peak_burst         (op_peak_burst[3]),
    .op_color_aware        (op_color_aware[3]),
    .op_actions            (op_actions[3]),
    .op_inject             (op_inject[3])
  );

  // meter banks; the scan chains are stitched in layout
  meter_bank u_bank0 (
    .core_clk                (core_clk),
    .rst_n                   (bank_rst_n[0]),
    .op_valid                (op_valid[0]),
    .op_kind                 (op_kind[0]),
    .op_lane                 (op_lane[0]),
    .op_meter                (op_meter[0]),
    .op_length               (op_length[0]),
    .op_color                (op_color[0]),
    .op_committed_mantissa   (op_committed_mantissa[0]),
    .op_committed_exponent   (op_committed_exponent[0]),
    .op_peak_mantissa        (op_peak_mantissa[0]),
    .op_peak_exponent        (op_peak_exponent[0]),
    .op_committed_burst      (op_committed_burst[0]),
    .op_peak_burst           (op_peak_burst[0]),
    .op_color_aware          (op_color_aware[0]),
    .op_actions              (op_actions[0]),
    .op_inject               (op_inject[0]),
    .time_now                (bank_time),
    .res_valid               (bank_res_valid[0]),
    .res_color               (bank_res_color[0]),
    .res_mark                (bank_res_mark[0]),
    .res_drop                (bank_res_drop[0]),
    .rd_valid                (bank_rd_valid[0]),
    .rd_committed            (bank_rd_committed[0]),
    .rd_peak                 (bank_rd_peak[0]),
    .rd_time                 (bank_rd_time[0]),
    .sweep_req               (sweep_req[0]),
    .ecc_op_corrected        (ecc_op_corrected[0]),
    .ecc_op_uncorrectable    (ecc_op_uncorrectable[0]),
    .ecc_op_meter            (ecc_op_meter[0]),
    .ecc_sweep_corrected     (ecc_sweep_corrected[0]),
    .ecc_sweep_uncorrectable (ecc_sweep_uncorrectable[0]),
    .ecc_sweep_meter         (ecc_sweep_meter[0]),
    .init_done               (bank_init_done[0]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[1:0]),
    .scan_out                ()
  );

  meter_bank u_bank1 (
    .core_clk                (core_clk),
    .rst_n                   (bank_rst_n[1]),
    .op_valid                (op_valid[1]),
    .op_kind                 (op_kind[1]),
    .op_lane                 (op_lane[1]),
    .op_meter                (op_meter[1]),
    .op_length               (op_length[1]),
    .op_color                (op_color[1]),
    .op_committed_mantissa   (op_committed_mantissa[1]),
    .op_committed_exponent   (op_committed_exponent[1]),
    .op_peak_mantissa        (op_peak_mantissa[1]),
    .op_peak_exponent        (op_peak_exponent[1]),
    .op_committed_burst      (op_committed_burst[1]),
    .op_peak_burst           (op_peak_burst[1]),
    .op_color_aware          (op_color_aware[1]),
    .op_actions              (op_actions[1]),
    .op_inject               (op_inject[1]),
    .time_now                (bank_time),
    .res_valid               (bank_res_valid[1]),
    .res_color               (bank_res_color[1]),
    .res_mark                (bank_res_mark[1]),
    .res_drop                (bank_res_drop[1]),
    .rd_valid                (bank_rd_valid[1]),
    .rd_committed            (bank_rd_committed[1]),
    .rd_peak                 (bank_rd_peak[1]),
    .rd_time                 (bank_rd_time[1]),
    .sweep_req               (sweep_req[1]),
    .ecc_op_corrected        (ecc_op_corrected[1]),
    .ecc_op_uncorrectable    (ecc_op_uncorrectable[1]),
    .ecc_op_meter            (ecc_op_meter[1]),
    .ecc_sweep_corrected     (ecc_sweep_corrected[1]),
    .ecc_sweep_uncorrectable (ecc_sweep_uncorrectable[1]),
    .ecc_sweep_meter         (ecc_sweep_meter[1]),
    .init_done               (bank_init_done[1]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[3:2]),
    .scan_out                ()
  );

  meter_bank u_bank2 (
    .core_clk                (core_clk),
    .rst_n                   (bank_rst_n[2]),
    .op_valid                (op_valid[2]),
    .op_kind                 (op_kind[2]),
    .op_lane                 (op_lane[2]),
    .op_meter                (op_meter[2]),
    .op_length               (op_length[2]),
    .op_color                (op_color[2]),
    .op_committed_mantissa   (op_committed_mantissa[2]),
    .op_committed_exponent   (op_committed_exponent[2]),
    .op_peak_mantissa        (op_peak_mantissa[2]),
    .op_peak_exponent        (op_peak_exponent[2]),
    .op_committed_burst      (op_committed_burst[2]),
    .op_peak_burst           (op_peak_burst[2]),
    .op_color_aware          (op_color_aware[2]),
    .op_actions              (op_actions[2]),
    .op_inject               (op_inject[2]),
    .time_now                (bank_time),
    .res_valid               (bank_res_valid[2]),
    .res_color               (bank_res_color[2]),
    .res_mark                (bank_res_mark[2]),
    .res_drop                (bank_res_drop[2]),
    .rd_valid                (bank_rd_valid[2]),
    .rd_committed            (bank_rd_committed[2]),
    .rd_peak                 (bank_rd_peak[2]),
    .rd_time                 (bank_rd_time[2]),
    .sweep_req               (sweep_req[2]),
    .ecc_op_corrected        (ecc_op_corrected[2]),
    .ecc_op_uncorrectable    (ecc_op_uncorrectable[2]),
    .ecc_op_meter            (ecc_op_meter[2]),
    .ecc_sweep_corrected     (ecc_sweep_corrected[2]),
    .ecc_sweep_uncorrectable (ecc_sweep_uncorrectable[2]),
    .ecc_sweep_meter         (ecc_sweep_meter[2]),
    .init_done               (bank_init_done[2]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[5:4]),
    .scan_out                ()
  );

  meter_bank u_bank3 (
    .core_clk                (core_clk),
    .rst_n                   (bank_rst_n[3]),
    .op_valid                (op_valid[3]),
    .op_kind                 (op_kind[3]),
    .op_lane                 (op_lane[3]),
    .op_meter                (op_meter[3]),
    .op_length               (op_length[3]),
    .op_color                (op_color[3]),
    .op_committed_mantissa   (op_committed_mantissa[3]),
    .op_committed_exponent   (op_committed_exponent[3]),
    .op_peak_mantissa        (op_peak_mantissa[3]),
    .op_peak_exponent        (op_peak_exponent[3]),
    .op_committed_burst      (op_committed_burst[3]),
    .op_peak_burst           (op_peak_burst[3]),
    .op_color_aware          (op_color_aware[3]),
    .op_actions              (op_actions[3]),
    .op_inject               (op_inject[3]),
    .time_now                (bank_time),
    .res_valid               (bank_res_valid[3]),
    .res_color               (bank_res_color[3]),
    .res_mark                (bank_res_mark[3]),
    .res_drop                (bank_res_drop[3]),
    .rd_valid                (bank_rd_valid[3]),
    .rd_committed            (bank_rd_committed[3]),
    .rd_peak                 (bank_rd_peak[3]),
    .rd_time                 (bank_rd_time[3]),
    .sweep_req               (sweep_req[3]),
    .ecc_op_corrected        (ecc_op_corrected[3]),
    .ecc_op_uncorrectable    (ecc_op_uncorrectable[3]),
    .ecc_op_meter            (ecc_op_meter[3]),
    .ecc_sweep_corrected     (ecc_sweep_corrected[3]),
    .ecc_sweep_uncorrectable (ecc_sweep_uncorrectable[3]),
    .ecc_sweep_meter         (ecc_sweep_meter[3]),
    .init_done               (bank_init_done[3]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[7:6]),
    .scan_out                ()
  );

  assign scan_out = '0;

  // results
  result_return u_return (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .bank_valid (bank_res_valid),
    .bank_color (bank_res_color),
    .bank_mark  (bank_res_mark),
    .bank_drop  (bank_res_drop),
    .lane_valid (res_valid),
    .lane_color (res_color),
    .lane_mark  (res_mark),
    .lane_drop  (res_drop)
  );

  ecc_monitor u_ecc (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .op_corrected        (ecc_op_corrected),
    .op_uncorrectable    (ecc_op_uncorrectable),
    .op_meter            (ecc_op_meter),
    .sweep_corrected     (ecc_sweep_corrected),
    .sweep_uncorrectable (ecc_sweep_uncorrectable),
    .sweep_meter         (ecc_sweep_meter),
    .clear_corrected     (ecc_clear_corrected),
    .clear_uncorrectable (ecc_clear_uncorrectable),
    .corrected_count     (ecc_corrected),
    .uncorrectable_count (ecc_uncorrectable),
    .last_error          (ecc_last)
  );

  // register port
  mgmt_port u_mgmt_port (
    .clk            (mgmt_clk),
    .rst_n          (mgmt_reset_n),
    .mgmt_req       (mgmt_req),
    .mgmt_write     (mgmt_write),
    .mgmt_addr      (mgmt_addr[15:2]),
    .mgmt_wdata     (mgmt_wdata),
    .mgmt_ack       (mgmt_ack),
    .mgmt_rdata     (mgmt_rdata),
    .request        (port_request),
    .held_write     (port_write),
    .held_addr      (port_addr),
    .held_wdata     (port_wdata),
    .core_done      (port_done),
    .core_rdata     (port_rdata),
    .core_init_done (run)
  );

  mgmt_regs u_mgmt_regs (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .run                     (run),
    .port_request            (port_request),
    .port_write              (port_write),
    .port_addr               (port_addr),
    .port_wdata              (port_wdata),
    .port_done               (port_done),
    .port_rdata              (port_rdata),
    .time_value              (time_value),
    .tick_select             (tick_select),
    .block_all               (block_all),
    .block_lane              (block_lane),
    .profile_write           (profile_write),
    .profile_read            (profile_read),
    .profile_number          (profile_number),
    .profile_data            (profile_data),
    .profile_read_data       (profile_word),
    .meter_valid             (meter_valid),
    .meter_index             (meter_index),
    .meter_kind              (meter_kind),
    .meter_committed         (meter_committed),
    .meter_peak              (meter_peak),
    .meter_inject            (meter_inject),
    .inject_mask             (inject_mask),
    .meter_grant             (manage_grant),
    .bank_rd_valid           (bank_rd_valid),
    .bank_rd_committed       (bank_rd_committed),
    .bank_rd_peak            (bank_rd_peak),
    .bank_rd_time            (bank_rd_time),
    .ecc_corrected           (ecc_corrected),
    .ecc_uncorrectable       (ecc_uncorrectable),
    .ecc_last                (ecc_last),
    .ecc_clear_corrected     (ecc_clear_corrected),
    .ecc_clear_uncorrectable (ecc_clear_uncorrectable)
  );

endmodule

// Four-state reset check: no control output of the policer is unknown after reset
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_PHASE = 1.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int MGMT_RESET_CYCLES = 16;
  localparam int FIRST_CHECKED_CYCLE = 4;
  localparam int READY_LIMIT = 1200;
  localparam int ACK_LIMIT = 600;
  localparam int DRAIN_CYCLES = 40;
  localparam int REQUESTS_PER_LANE = 8;
  localparam int ERROR_LIMIT = 20;

  localparam logic [15:0] ADDRESS_STATUS = 16'h0000;
  localparam logic [15:0] ADDRESS_TICK = 16'h0004;
  localparam logic [15:0] ADDRESS_TIME = 16'h0008;
  localparam logic [3:0] REVISION = 4'd1;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  logic lane_req_valid[4] = '{default: 1'b0};
  logic lane_req_ready[4];
  logic [11:0] lane_req_index[4] = '{default: '0};
  logic [7:0] lane_req_profile[4] = '{default: '0};
  logic [13:0] lane_req_length[4] = '{default: '0};
  logic [1:0] lane_req_color[4] = '{default: '0};
  logic lane_res_valid[4];
  logic [1:0] lane_res_color[4];
  logic lane_res_mark[4];
  logic lane_res_drop[4];

  logic mgmt_req = 1'b0;
  logic mgmt_write = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [31:0] mgmt_wdata = '0;
  logic mgmt_ack;
  logic [31:0] mgmt_rdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(MGMT_PHASE);
    forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  policer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_req_valid(lane_req_valid[0]),
    .lane0_req_ready(lane_req_ready[0]),
    .lane0_req_index(lane_req_index[0]),
    .lane0_req_profile(lane_req_profile[0]),
    .lane0_req_length(lane_req_length[0]),
    .lane0_req_color(lane_req_color[0]),
    .lane0_res_valid(lane_res_valid[0]),
    .lane0_res_color(lane_res_color[0]),
    .lane0_res_mark(lane_res_mark[0]),
    .lane0_res_drop(lane_res_drop[0]),
    .lane1_req_valid(lane_req_valid[1]),
    .lane1_req_ready(lane_req_ready[1]),
    .lane1_req_index(lane_req_index[1]),
    .lane1_req_profile(lane_req_profile[1]),
    .lane1_req_length(lane_req_length[1]),
    .lane1_req_color(lane_req_color[1]),
    .lane1_res_valid(lane_res_valid[1]),
    .lane1_res_color(lane_res_color[1]),
    .lane1_res_mark(lane_res_mark[1]),
    .lane1_res_drop(lane_res_drop[1]),
    .lane2_req_valid(lane_req_valid[2]),
    .lane2_req_ready(lane_req_ready[2]),
    .lane2_req_index(lane_req_index[2]),
    .lane2_req_profile(lane_req_profile[2]),
    .lane2_req_length(lane_req_length[2]),
    .lane2_req_color(lane_req_color[2]),
    .lane2_res_valid(lane_res_valid[2]),
    .lane2_res_color(lane_res_color[2]),
    .lane2_res_mark(lane_res_mark[2]),
    .lane2_res_drop(lane_res_drop[2]),
    .lane3_req_valid(lane_req_valid[3]),
    .lane3_req_ready(lane_req_ready[3]),
    .lane3_req_index(lane_req_index[3]),
    .lane3_req_profile(lane_req_profile[3]),
    .lane3_req_length(lane_req_length[3]),
    .lane3_req_color(lane_req_color[3]),
    .lane3_res_valid(lane_res_valid[3]),
    .lane3_res_color(lane_res_color[3]),
    .lane3_res_mark(lane_res_mark[3]),
    .lane3_res_drop(lane_res_drop[3]),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .mgmt_req(mgmt_req),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_ack(mgmt_ack),
    .mgmt_rdata(mgmt_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR t=%0.1fns: %s", $realtime, text);
    end
  endfunction

  // Every output is sampled at the falling edge of its clock, half a cycle
  // after the rising edge that drives it.
  bit core_checking = 1'b0;
  bit mgmt_checking = 1'b0;
  longint core_cycles_checked = 0;
  longint mgmt_cycles_checked = 0;
  int results_seen[4] = '{default: 0};

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles_checked++;
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(lane_req_ready[lane])) begin
          report_error($sformatf("lane%0d_req_ready is %b", lane, lane_req_ready[lane]));
        end
        if ($isunknown(lane_res_valid[lane])) begin
          report_error($sformatf("lane%0d_res_valid is %b", lane, lane_res_valid[lane]));
        end else if (lane_res_valid[lane]) begin
          if ($isunknown({lane_res_color[lane], lane_res_mark[lane], lane_res_drop[lane]})) begin
            report_error($sformatf("lane%0d result is color %b mark %b drop %b", lane,
                                   lane_res_color[lane], lane_res_mark[lane], lane_res_drop[lane]));
          end
        end
      end
      if (scan_en === 1'b0 && $isunknown(scan_out)) begin
        report_error($sformatf("scan_out is %b", scan_out));
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_checking) begin
      mgmt_cycles_checked++;
      if ($isunknown(mgmt_ack)) begin
        report_error($sformatf("mgmt_ack is %b", mgmt_ack));
      end else if (mgmt_ack && $isunknown(mgmt_rdata)) begin
        report_error($sformatf("mgmt_rdata is %h while mgmt_ack is high", mgmt_rdata));
      end
    end
  end

  // expected results
  // The profiles are all zero after initialization, so a request of length 0
  // is green and any other is red, with no mark or drop. Pre-color 3 is red
  // and dropped whatever its length. Each entry is {drop, color}.
  logic [2:0] expected[4][$];

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_res_valid[lane] === 1'b1) begin
        results_seen[lane]++;
        if (expected[lane].size() == 0) begin
          report_error($sformatf("lane%0d gave a result without a request", lane));
        end else begin
          automatic logic [2:0] result = expected[lane].pop_front();
          if (lane_res_color[lane] !== result[1:0] || lane_res_mark[lane] !== 1'b0 ||
              lane_res_drop[lane] !== result[2]) begin
            report_error($sformatf("lane%0d result color %b mark %b drop %b, expected color %b drop %b",
                                   lane, lane_res_color[lane], lane_res_mark[lane],
                                   lane_res_drop[lane], result[1:0], result[2]));
          end
        end
      end
    end
  end

  // register port
  task automatic transfer(input logic write, input logic [15:0] address,
                          input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(negedge mgmt_clk);
    mgmt_req = 1'b1;
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = data;

    waited = 0;
    while (mgmt_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (mgmt_ack !== 1'b1) begin
      report_error($sformatf("no acknowledge for address %h within %0d mgmt_clk cycles", address, ACK_LIMIT));
    end
    read_data = mgmt_rdata;

    mgmt_req = 1'b0;
    waited = 0;
    while (mgmt_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (mgmt_ack !== 1'b0) begin
      report_error($sformatf("mgmt_ack stays high after address %h", address));
    end
  endtask

  // lane requests
  // Each lane visits every bank in turn, and in each round the four lanes
  // are on four different banks.
  task automatic send_requests(int lane);
    for (int number = 0; number < REQUESTS_PER_LANE; number++) begin
      bit accepted;
      int waited;

      @(negedge core_clk);
      lane_req_valid[lane] = 1'b1;
      lane_req_index[lane] = 12'(16 * number + 4 * lane + (lane + number) % 4);
      lane_req_profile[lane] = 8'(number);
      lane_req_length[lane] = (number % 2 == 0) ? 14'd0 : 14'(64 * number + lane);
      lane_req_color[lane] = 2'(number);

      accepted = 1'b0;
      waited = 0;
      while (!accepted && waited < READY_LIMIT) begin
        accepted = lane_req_ready[lane] === 1'b1;
        if (accepted) begin
          if (lane_req_color[lane] == 2'd3) begin
            expected[lane].push_back(3'b110);
          end else begin
            expected[lane].push_back(lane_req_length[lane] == 0 ? 3'b000 : 3'b010);
          end
        end
        @(negedge core_clk);
        waited++;
      end
      lane_req_valid[lane] = 1'b0;
      if (!accepted) begin
        report_error($sformatf("lane%0d request %0d not accepted", lane, number));
        return;
      end
    end
  endtask

  // sequence
  initial begin
    logic [31:0] read_data;
    int waited;

    fork
      begin
        repeat (FIRST_CHECKED_CYCLE) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (FIRST_CHECKED_CYCLE) @(posedge mgmt_clk);
        mgmt_checking = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join

    // STATUS is answered at once while the core initializes, and a TICK
    // write waits for the end of initialization.
    fork
      begin
        transfer(1'b0, ADDRESS_STATUS, '0, read_data);
        if (read_data !== {24'd0, REVISION, 4'd0}) begin
          report_error($sformatf("STATUS reads %h during initialization", read_data));
        end
        transfer(1'b1, ADDRESS_TICK, 32'd0, read_data);
      end
      begin
        waited = 0;
        while (!(lane_req_ready[0] === 1'b1 && lane_req_ready[1] === 1'b1 &&
                 lane_req_ready[2] === 1'b1 && lane_req_ready[3] === 1'b1) && waited < READY_LIMIT) begin
          @(negedge core_clk);
          waited++;
        end
        if (waited >= READY_LIMIT) begin
          report_error($sformatf("lanes not ready %0d core_clk cycles after the resets", READY_LIMIT));
        end
      end
    join

    transfer(1'b0, ADDRESS_STATUS, '0, read_data);
    if (read_data !== {24'd0, REVISION, 4'd1}) begin
      report_error($sformatf("STATUS reads %h after initialization", read_data));
    end
    transfer(1'b0, ADDRESS_TICK, '0, read_data);
    if (read_data !== 32'd0) begin
      report_error($sformatf("TICK reads %h after a write of 0", read_data));
    end

    fork
      send_requests(0);
      send_requests(1);
      send_requests(2);
      send_requests(3);
      transfer(1'b0, ADDRESS_TIME, '0, read_data);
    join
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    for (int lane = 0; lane < 4; lane++) begin
      if (results_seen[lane] != REQUESTS_PER_LANE) begin
        report_error($sformatf("lane%0d gave %0d results for %0d requests sent", lane,
                               results_seen[lane], REQUESTS_PER_LANE));
      end
    end

    if (error_count == 0) begin
      $display("RESET-X PASS: %0d core_clk and %0d mgmt_clk cycles checked, %0d results",
               core_cycles_checked, mgmt_cycles_checked, 4 * REQUESTS_PER_LANE);
      $finish;
    end
    $display("RESET-X FAIL: %0d errors in %0d core_clk and %0d mgmt_clk cycles", error_count,
             core_cycles_checked, mgmt_cycles_checked);
    $fatal(1);
  end

  // A hung handshake must end the run as a failure.
  initial begin
    #20us;
    $display("RESET-X FAIL: time-out at %0.1fns with %0d errors", $realtime, error_count);
    $fatal(1);
  end

endmodule

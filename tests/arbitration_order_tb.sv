// Grant order of every bank's round-robin arbiter, recovered from the result cycles
module arbitration_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_PHASE = 1.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int MGMT_RESET_CYCLES = 16;
  localparam int READY_WITHIN = 1200;
  localparam int RESULT_DELAY = 12;
  localparam int MGMT_TIMEOUT = 500;
  localparam real WATCHDOG_NS = 100.0e3;

  localparam bit [15:0] ADDR_STATUS = 16'h00;
  localparam bit [15:0] ADDR_TICK = 16'h04;
  localparam bit [15:0] ADDR_METER_TIME = 16'h38;
  localparam bit [15:0] ADDR_METER_INIT = 16'h40;
  localparam bit [15:0] ADDR_METER_READ = 16'h44;

  // Idle cycles between the grant that sets the pointer and the competing requests
  localparam int GAPS[7] = '{0, 1, 2, 3, 4, 6, 9};

  // Management traffic: requests per lane in the backlog, initializes per bank
  localparam int STREAM_LENGTH = 48;
  localparam int MANAGEMENT_OPERATIONS = 2;

  // Lane meters come from a counter below 960; the register port uses the meters above it
  localparam int LANE_METERS = 960;
  localparam int CALIBRATION_METER = 1020;

  real core_period = 1.0;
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

  // Cycle n follows rising edge n of core_clk
  longint edges = 0;

  // Errors

  int error_count = 0;
  int case_count = 0;
  int grant_checks = 0;

  // Mismatches are listed as found and $error comes once at the end, because the first $error ends
  // a run in Verilator
  function automatic void mismatch(string text);
    error_count++;
    $display("MISMATCH cycle %0d: %s", edges, text);
  endfunction

  function automatic void finish_bench();
    $display("%0d cases, %0d grants checked against the pointer", case_count, grant_checks);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in the arbitration order", error_count);
    end
    $finish;
  endfunction

  // Random numbers
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  // Requests and their grants

  typedef struct {
    int lane;
    int index;
    longint not_before;
    longint accepted;
    longint arbitration;
  } request_t;

  bit lanes_on = 0;
  request_t requests[$];
  int planned[4][$];
  int waiting[4][$];
  int next_meter[4] = '{default: 0};

  function automatic int plan_request(int lane, int bank, longint not_before);
    request_t request;
    request.lane = lane;
    request.index = (next_meter[bank] << 2) | bank;
    request.not_before = not_before;
    request.accepted = -1;
    request.arbitration = -1;
    next_meter[bank] = (next_meter[bank] + 1) % LANE_METERS;
    requests.push_back(request);
    planned[lane].push_back(requests.size() - 1);
    return requests.size() - 1;
  endfunction

  // Accepts and results at the rising edge
  always @(posedge core_clk) begin
    if (lanes_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_res_valid[lane] === 1'b1) begin
          take_result(lane);
        end else if (lane_res_valid[lane] !== 1'b0) begin
          mismatch($sformatf("lane %0d result valid is %b", lane, lane_res_valid[lane]));
        end
        if (lane_req_ready[lane] !== 1'b0 && lane_req_ready[lane] !== 1'b1) begin
          mismatch($sformatf("lane %0d ready is %b", lane, lane_req_ready[lane]));
        end else if (lane_req_valid[lane] && lane_req_ready[lane] && planned[lane].size() > 0) begin
          requests[planned[lane][0]].accepted = edges;
          waiting[lane].push_back(planned[lane].pop_front());
        end
      end
    end
    edges++;
  end

  // Every request has length 0 and pre-color green on the all-zero profile 0, so it must come back green
  // with neither action
  task automatic take_result(int lane);
    int position;
    if (waiting[lane].size() == 0) begin
      mismatch($sformatf("lane %0d result without a request", lane));
      return;
    end
    position = waiting[lane].pop_front();
    requests[position].arbitration = edges - 1 - RESULT_DELAY;
    if (lane_res_color[lane] !== 2'd0 || lane_res_mark[lane] !== 1'b0 || lane_res_drop[lane] !== 1'b0) begin
      mismatch($sformatf("lane %0d meter %0d: result color %b mark %b drop %b, expected green without actions",
                         lane, requests[position].index, lane_res_color[lane], lane_res_mark[lane],
                         lane_res_drop[lane]));
    end
  endtask

  // Lane heads change at the falling edge
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_req_valid[lane] = 1'b0;
      if (lanes_on && planned[lane].size() > 0) begin
        if (requests[planned[lane][0]].not_before <= edges) begin
          lane_req_valid[lane] = 1'b1;
          lane_req_index[lane] = 12'(requests[planned[lane][0]].index);
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_results(int limit = 2000);
    int waited;
    waited = 0;
    while (planned[0].size() + planned[1].size() + planned[2].size() + planned[3].size()
           + waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        mismatch("requests without a result");
        finish_bench();
      end
    end
  endtask

  function automatic void start_case();
    requests.delete();
    case_count++;
  endfunction

  // Replays the bank's cycles from the first accept to the last grant. A lane requests the bank in
  // every cycle from the accept of its oldest open request to that request's grant. Where a grant
  // follows a known pointer, it must go to the first requesting lane from the pointer, and the pointer
  // then moves to the lane after it. Cycles in which lanes requested and none was granted are returned.
  function automatic void replay(int bank, string what, ref longint blocked[$]);
    longint first;
    longint last;
    bit pointer_known;
    int pointer;
    blocked.delete();
    first = -1;
    last = -1;
    foreach (requests[position]) begin
      if (requests[position].arbitration < requests[position].accepted) begin
        mismatch($sformatf("%s: lane %0d arbitrated in cycle %0d, before its accept at edge %0d", what,
                           requests[position].lane, requests[position].arbitration,
                           requests[position].accepted));
        return;
      end
      if (first < 0 || requests[position].accepted < first) begin
        first = requests[position].accepted;
      end
      if (requests[position].arbitration > last) begin
        last = requests[position].arbitration;
      end
    end
    pointer_known = 0;
    pointer = 0;
    for (longint cycle = first; cycle <= last; cycle++) begin
      bit [3:0] requesting;
      int winner;
      int expected;
      requesting = '0;
      winner = -1;
      foreach (requests[position]) begin
        if (requests[position].accepted <= cycle && requests[position].arbitration >= cycle) begin
          requesting[requests[position].lane] = 1'b1;
        end
        if (requests[position].arbitration == cycle) begin
          if (winner >= 0) begin
            mismatch($sformatf("%s: bank %0d granted lanes %0d and %0d in cycle %0d", what, bank, winner,
                               requests[position].lane, cycle));
          end
          winner = requests[position].lane;
        end
      end
      if (winner < 0) begin
        if (requesting != 0) begin
          blocked.push_back(cycle);
        end
        continue;
      end
      if (pointer_known) begin
        expected = pointer;
        while (!requesting[expected]) begin
          expected = (expected + 1) % 4;
        end
        grant_checks++;
        if (winner != expected) begin
          mismatch($sformatf("%s: bank %0d cycle %0d granted lane %0d, expected lane %0d (pointer %0d, lanes %b)",
                             what, bank, cycle, winner, expected, pointer, requesting));
        end
      end
      pointer = (winner + 1) % 4;
      pointer_known = 1;
    end
  endfunction

  // Register port

  task automatic register_transfer(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(negedge mgmt_clk);
    mgmt_req = 1'b1;
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > MGMT_TIMEOUT) begin
        mismatch($sformatf("no acknowledge for address 0x%02h", address));
        finish_bench();
      end
    end while (mgmt_ack !== 1'b1);
    read_data = mgmt_rdata;
    @(negedge mgmt_clk);
    mgmt_req = 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > MGMT_TIMEOUT) begin
        mismatch($sformatf("acknowledge for address 0x%02h stayed high", address));
        finish_bench();
      end
    end while (mgmt_ack !== 1'b0);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    register_transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    register_transfer(1'b0, address, '0, data);
  endtask

  // Time base

  // With TICK at 0 the time advances once a cycle, so a lane request's arbitration cycle and the time
  // that its meter read returns tie every later time to a cycle
  longint calibration_cycle;
  int calibration_time;

  task automatic meter_time(int index, output int value);
    bit [31:0] data;
    write_register(ADDR_METER_READ, 32'(index));
    read_register(ADDR_METER_TIME, data);
    value = int'(data[15:0]);
  endtask

  task automatic calibrate_time();
    int position;
    write_register(ADDR_TICK, 32'd0);
    wait_cycles(8);
    start_case();
    position = plan_request(0, 0, edges + 2);
    requests[position].index = CALIBRATION_METER << 2;
    wait_results();
    calibration_cycle = requests[position].arbitration;
    if (calibration_cycle != requests[position].accepted) begin
      mismatch($sformatf("lone request accepted at edge %0d arbitrated in cycle %0d", requests[position].accepted,
                         calibration_cycle));
    end
    meter_time(requests[position].index, calibration_time);
  endtask

  function automatic longint cycle_of_time(int value);
    return calibration_cycle + longint'((value - calibration_time) & 32'hFFFF);
  endfunction

  // Cases

  // A lone grant to one lane sets the pointer to the next lane. After the given number of idle cycles
  // the lanes of the group request the bank together, each on its own meter.
  task automatic idle_case(int bank, int lane, int gap, bit [3:0] group);
    longint start;
    longint blocked[$];
    int lone;
    int checked;
    string what;
    what = $sformatf("lane %0d, %0d idle, group %b", lane, gap, group);
    start_case();
    start = edges + 2;
    lone = plan_request(lane, bank, start);
    for (int other = 0; other < 4; other++) begin
      if (group[other]) begin
        void'(plan_request(other, bank, start + 1 + gap));
      end
    end
    wait_results();

    foreach (requests[position]) begin
      if (requests[position].accepted != requests[position].not_before) begin
        mismatch($sformatf("%s: lane %0d accepted at edge %0d, planned for %0d", what, requests[position].lane,
                           requests[position].accepted, requests[position].not_before));
      end
    end
    if (requests[lone].arbitration != requests[lone].accepted) begin
      mismatch($sformatf("%s: lone request accepted at edge %0d arbitrated in cycle %0d", what,
                         requests[lone].accepted, requests[lone].arbitration));
    end
    checked = grant_checks;
    replay(bank, what, blocked);
    if (grant_checks - checked != $countones(group)) begin
      mismatch($sformatf("%s: %0d grants checked, expected %0d", what, grant_checks - checked, $countones(group)));
    end
    foreach (blocked[position]) begin
      mismatch($sformatf("%s: bank %0d granted no lane in cycle %0d", what, bank, blocked[position]));
    end
    wait_cycles(2);
  endtask

  function automatic string cycle_list(longint cycles[$]);
    string text;
    text = "";
    foreach (cycles[position]) begin
      text = {text, (position > 0) ? " " : "", $sformatf("%0d", cycles[position])};
    end
    return text;
  endfunction

  // Every lane keeps a backlog for the bank while the register port initializes meters of that bank.
  // Each initialize must take exactly one slot while lanes wait, and the pointer must stay put through it.
  task automatic management_case(int bank);
    longint blocked[$];
    longint slots[$];
    int indexes[$];
    int value;
    int checked;
    string what;
    what = "management";
    start_case();
    for (int count = 0; count < STREAM_LENGTH; count++) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(plan_request(lane, bank, edges + 2));
      end
    end
    wait_cycles(20 + random_below(8));
    for (int operation = 0; operation < MANAGEMENT_OPERATIONS; operation++) begin
      indexes.push_back(((LANE_METERS + 8 * bank + operation) << 2) | bank);
      write_register(ADDR_METER_INIT, 32'(indexes[operation]));
      wait_cycles(1 + random_below(6));
    end
    wait_results();

    foreach (indexes[operation]) begin
      meter_time(indexes[operation], value);
      slots.push_back(cycle_of_time(value));
    end
    checked = grant_checks;
    replay(bank, what, blocked);
    if (grant_checks - checked != 4 * STREAM_LENGTH - 1) begin
      mismatch($sformatf("%s: %0d grants checked, expected %0d", what, grant_checks - checked,
                         4 * STREAM_LENGTH - 1));
    end
    foreach (slots[operation]) begin
      if (!(slots[operation] inside {blocked})) begin
        mismatch($sformatf("%s: bank %0d initialize of meter %0d in cycle %0d, which is not a blocked lane cycle",
                           what, bank, indexes[operation], slots[operation]));
      end
    end
    foreach (blocked[position]) begin
      if (!(blocked[position] inside {slots})) begin
        mismatch($sformatf("%s: bank %0d granted no lane in cycle %0d", what, bank, blocked[position]));
      end
    end
    $display("bank %0d: initializes in cycles %s, lanes blocked in cycles %s", bank, cycle_list(slots),
             cycle_list(blocked));
  endtask

  // Start-up

  // Software polls STATUS for the end of initialization, whose copy in the port lags the lanes' ready
  task automatic start_up();
    bit [31:0] status;
    int polls;
    int waited;
    fork
      begin
        #(CORE_RESET_CYCLES * core_period + 0.2);
        core_rst_n = 1'b1;
      end
      begin
        #(MGMT_RESET_CYCLES * MGMT_PERIOD + 0.2);
        mgmt_rst_n = 1'b1;
      end
    join
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
      if (polls > READY_WITHIN) begin
        mismatch($sformatf("STATUS 0x%08h, initialization not done", status));
        finish_bench();
      end
    end while (status[0] !== 1'b1);
    if (status[7:4] != 4'd1) begin
      mismatch($sformatf("STATUS 0x%08h, expected revision 1", status));
    end
    waited = 0;
    while (!(lane_req_ready[0] === 1'b1 && lane_req_ready[1] === 1'b1 && lane_req_ready[2] === 1'b1
             && lane_req_ready[3] === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 16) begin
        mismatch("lanes not ready after initialization");
        finish_bench();
      end
    end
    lanes_on = 1;
  endtask

  // Main

  initial begin
    int seed;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 1.0;
      end
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= longint'(seed) * 64'hD1B54A32D192ED03;
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(MGMT_PHASE);
        forever begin
          mgmt_clk = ~mgmt_clk;
          #(MGMT_PERIOD / 2.0);
        end
      end
      begin
        #(WATCHDOG_NS);
        mismatch($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
        finish_bench();
      end
    join_none
    $display("core clock period %0.3f ns", core_period);

    start_up();
    calibrate_time();
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        foreach (GAPS[gap]) begin
          bit [3:0] group;
          idle_case(bank, lane, GAPS[gap], 4'b1111);
          do begin
            group = 4'(random_below(16));
          end while ($countones(group) < 2 || $countones(group) > 3);
          idle_case(bank, lane, GAPS[gap], group);
        end
      end
      management_case(bank);
    end
    finish_bench();
  end

endmodule

// Self-checking top-level testbench of the policer subsystem
module policer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import policer_model_pkg::*;

  // Clocks and resets
  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_PHASE = 1.3;
  localparam real ACK_GRACE = 16.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int MGMT_RESET_CYCLES = 16;
  localparam int MGMT_TIMEOUT = 2500;
  localparam int ZERO_PROFILE = 255;

  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  // Lane ports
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

  // Register port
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

  policer_model model = new();

  // Random numbers
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Errors and figures
  longint cycle = 0;
  string test_name = "workload";
  int trace_lane = -1;
  bit trace_transfers = 0;
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR t=%0.1fns cycle %0d: %s", $realtime, cycle, text);
    if (error_count >= 40) begin
      $display("too many errors");
      finish_bench();
    end
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic void finish_bench();
    figure("cycles", real'(cycle));
    figure("results", real'(results_total));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Core domain state

  typedef struct {
    int index;
    int profile;
    int length;
    int color;
    longint not_before;
    int tag;
    bit planned;
  } request_t;

  typedef struct {
    request_t request;
    longint accepted;
  } pending_t;

  localparam int CORE_RESET = 0;
  localparam int CORE_INIT = 1;
  localparam int CORE_RUN = 2;

  realtime cycle_start_time = 0;
  int core_state = CORE_RESET;
  int core_reset_count = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  bit reset_cleared = 1;
  longint first_ready_cycle = -1;
  realtime core_fall_time = 0;
  realtime core_ready_time = 1.0e12;

  request_t plan[4][$];
  int planned_outstanding = 0;
  pending_t pending[4][$];
  request_t presented[4];
  bit presenting[4] = '{default: 1'b0};
  bit taken[4] = '{default: 1'b0};

  // Result statistics
  longint previous_arbitration[4] = '{default: -1000};
  longint recent_arbitration[4][$];
  longint results_total = 0;
  longint window_results = 0;
  longint window_first = -1;
  longint window_last = -1;
  int latency_histogram[64] = '{default: 0};
  int occupancy_histogram[20] = '{default: 0};
  int latency_max = 0;
  int occupancy_max = 0;
  bit occupancy_reported[4] = '{default: 1'b0};
  int head_wait_max[4] = '{default: 0};
  longint lane_results[4] = '{default: 0};
  longint stall_cycles = 0;
  bit check_latency = 0;
  bit count_stalls = 0;
  bit count_gaps = 0;
  longint gap_cycles[4] = '{default: 0};
  int gap_longest[4] = '{default: 0};
  longint bank_last_result[4] = '{default: -1};

  // Per-flow statistics, by request tag
  longint tag_green[int];
  longint tag_yellow[int];
  longint tag_red[int];
  longint tag_bytes_passed[int];
  longint tag_first_arbitration[int];
  longint tag_last_arbitration[int];

  // Every result of a tag as {drop, mark, color}, with its arbitration cycle, kept only where a test asks for it
  bit keep_results = 0;
  logic [3:0] tag_results[int][$];
  longint tag_arbitrations[int][$];

  // Cycles in which a profile write or read-back may hold a grant back
  longint exempt_from[$];
  longint exempt_until[$];

  // Automatic traffic
  localparam int AUTO_OFF = 0;
  localparam int AUTO_SPREAD = 1;
  localparam int AUTO_BANK = 2;
  localparam int AUTO_METER = 3;
  localparam int AUTO_RANDOM = 4;
  localparam int AUTO_FIXED = 5;
  localparam int AUTO_MEMORY = 6;

  int auto_mode[4] = '{default: AUTO_OFF};
  int auto_percent = 100;
  int auto_profiles[$];
  int auto_bank = 0;
  int auto_meter = 0;
  int auto_lane_meter[4] = '{default: 0};
  int auto_meter_low = 0;
  int auto_meter_high = METERS;
  int auto_tag = 0;
  longint auto_stop_cycle = -1;
  localparam int MEMORY_BANKS[2] = '{1, 3};
  localparam int MEMORY_TARGETS[2] = '{5, 2};

  // Spread traffic: in step s each lane names a different bank
  int spread_steps = 0;
  int spread_next[4] = '{default: 0};
  int spread_generated = -1;
  int spread_bank[64][4];
  int spread_meter[64][4];

  // Core sampling and scoreboard

  always @(posedge core_clk) begin
    longint sampled;
    sampled = cycle;
    cycle = cycle + 1;
    core_sample(sampled);
    cycle_start_time = $realtime;
  end

  task automatic core_sample(longint sampled);
    bit any_ready;
    bit all_ready;

    // Reset tracking
    if (core_rst_n === 1'b0) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        reset_fall_cycle = sampled;
        reset_cleared = 0;
      end
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_INIT;
      reset_rise_cycle = sampled;
      if (!reset_cleared) begin
        clear_after_reset();
      end
    end
    if (!reset_cleared && sampled >= reset_fall_cycle + 4) begin
      clear_after_reset();
    end

    // Results in flight may still appear during the first cycles of a core reset
    if (core_state == CORE_RUN || !reset_cleared) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_res_valid[lane] === 1'b1) begin
          process_result(lane, sampled);
        end else if (lane_res_valid[lane] !== 1'b0 && reset_cleared) begin
          report_error($sformatf("lane %0d result valid is unknown", lane));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_req_ready[lane] === 1'b1) begin
          if (presenting[lane]) begin
            pending_t entry;
            entry.request = presented[lane];
            entry.accepted = sampled + 1;
            pending[lane].push_back(entry);
            taken[lane] = 1;
          end
        end else if (lane_req_ready[lane] !== 1'b0 && reset_cleared) begin
          report_error($sformatf("lane %0d ready is unknown", lane));
        end else if (presenting[lane] && count_stalls) begin
          stall_cycles++;
        end
      end
      return;
    end

    // Reset and initialization: nothing ready, no results
    if (sampled < reset_fall_cycle + 4) begin
      return;
    end
    any_ready = 0;
    all_ready = 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_res_valid[lane] !== 1'b0) begin
        report_error($sformatf("lane %0d result valid is %b during core reset or initialization", lane,
                               lane_res_valid[lane]));
      end
      if (lane_req_ready[lane] !== 1'b0) begin
        any_ready = 1;
      end
      if (lane_req_ready[lane] !== 1'b1) begin
        all_ready = 0;
      end
    end
    if (!any_ready) begin
      if (core_state == CORE_INIT && sampled - reset_rise_cycle > READY_WITHIN) begin
        report_error($sformatf("lanes not ready %0d cycles after core reset", sampled - reset_rise_cycle));
        finish_bench();
      end
      return;
    end
    if (core_state == CORE_RESET) begin
      report_error("lane ready while core reset is asserted");
      return;
    end
    if (!all_ready) begin
      report_error("lanes did not become ready together after initialization");
    end
    if (sampled - reset_rise_cycle > READY_WITHIN) begin
      report_error($sformatf("lanes ready %0d cycles after core reset", sampled - reset_rise_cycle));
    end
    core_state = CORE_RUN;
    first_ready_cycle = sampled;
    core_ready_time = cycle_start_time;
    model.start_time(sampled);
    for (int lane = 0; lane < 4; lane++) begin
      if (presenting[lane] && lane_req_ready[lane] === 1'b1) begin
        pending_t entry;
        entry.request = presented[lane];
        entry.accepted = sampled + 1;
        pending[lane].push_back(entry);
        taken[lane] = 1;
      end
    end
  endtask

  // Requests in flight at a core reset are dropped with the model state
  task automatic clear_after_reset();
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = 0; position < pending[lane].size(); position++) begin
        if (pending[lane][position].request.planned) begin
          planned_outstanding--;
        end
      end
      pending[lane].delete();
      recent_arbitration[lane].delete();
      previous_arbitration[lane] = -1000;
    end
    model.reset();
    reapply_abandoned();
    reset_cleared = 1;
  endtask

  task automatic process_result(int lane, longint sampled);
    pending_t entry;
    lane_result_t expected;
    string problem;
    longint arbitration;
    longint head_start;
    int latency;
    int wait_cycles;
    int occupancy;

    if (pending[lane].size() == 0) begin
      report_error($sformatf("lane %0d result without a request", lane));
      return;
    end
    entry = pending[lane].pop_front();
    if (entry.request.planned) begin
      planned_outstanding--;
    end
    arbitration = sampled - RESULT_LATENCY;
    latency = int'(sampled - entry.accepted);
    if (arbitration < entry.accepted) begin
      report_error($sformatf("lane %0d result %0d cycles after acceptance, before it could be granted", lane,
                             latency));
    end

    // Model
    expected = model.lane_operation(entry.request.index, entry.request.profile, entry.request.length,
                                    entry.request.color, arbitration, problem);
    if (problem != "") begin
      report_error($sformatf("lane %0d: %s", lane, problem));
    end
    if (!expected.predictable) begin
      report_error($sformatf("lane %0d meter %0d profile %0d: the model cannot predict this request", lane,
                             entry.request.index, entry.request.profile));
    end else if (lane_res_color[lane] !== expected.color[1:0] || lane_res_mark[lane] !== expected.mark
                 || lane_res_drop[lane] !== expected.drop) begin
      string request_text;
      request_text = $sformatf("lane %0d meter %0d profile %0d length %0d pre-color %0d arbitrated %0d", lane,
                               entry.request.index, entry.request.profile, entry.request.length,
                               entry.request.color, arbitration);
      report_error($sformatf("%s: result color %0d mark %0d drop %0d, expected %0d %0d %0d", request_text,
                             lane_res_color[lane], lane_res_mark[lane], lane_res_drop[lane], expected.color,
                             expected.mark, expected.drop));
    end

    // Latency, queue occupancy and wait at the head
    if (latency > latency_max) begin
      latency_max = latency;
    end
    latency_histogram[(latency < 63) ? latency : 63]++;
    if (check_latency && latency > MAX_LATENCY) begin
      report_error($sformatf("lane %0d latency %0d cycles", lane, latency));
    end
    occupancy = 1;
    for (int position = 0; position < recent_arbitration[lane].size(); position++) begin
      if (recent_arbitration[lane][position] >= entry.accepted) begin
        occupancy++;
      end
    end
    recent_arbitration[lane].push_back(arbitration);
    if (recent_arbitration[lane].size() > 2 * QUEUE_DEPTH) begin
      void'(recent_arbitration[lane].pop_front());
    end
    if (occupancy > occupancy_max) begin
      occupancy_max = occupancy;
    end
    occupancy_histogram[(occupancy < 19) ? occupancy : 19]++;
    if (trace_lane == lane) begin
      $display("lane %0d meter %0d accepted %0d arbitrated %0d occupancy %0d color %0d", lane, entry.request.index,
               entry.accepted, arbitration, occupancy, lane_res_color[lane]);
    end
    // Reported once a lane, so that the other checks of the run still show
    if (occupancy > QUEUE_DEPTH && !occupancy_reported[lane]) begin
      occupancy_reported[lane] = 1;
      report_error($sformatf("lane %0d queue held %0d requests (request to meter %0d accepted in cycle %0d)", lane,
                             occupancy, entry.request.index, entry.accepted));
    end
    head_start = (previous_arbitration[lane] + 1 > entry.accepted) ? previous_arbitration[lane] + 1
                                                                    : entry.accepted;
    previous_arbitration[lane] = arbitration;
    wait_cycles = int'(arbitration - head_start);
    if (!exempt(head_start, arbitration)) begin
      if (wait_cycles > head_wait_max[lane]) begin
        head_wait_max[lane] = wait_cycles;
      end
      if (wait_cycles > MAX_HEAD_WAIT) begin
        report_error($sformatf("lane %0d waited %0d cycles at its queue head (meter %0d)", lane, wait_cycles,
                               entry.request.index));
      end
    end

    // Counters
    results_total++;
    lane_results[lane]++;
    window_results++;
    if (window_first < 0) begin
      window_first = sampled;
    end
    if (count_gaps) begin
      int bank;
      bank = entry.request.index % 4;
      if (bank_last_result[bank] >= 0 && sampled > bank_last_result[bank] + 1) begin
        gap_cycles[bank] += sampled - bank_last_result[bank] - 1;
        if (sampled - bank_last_result[bank] - 1 > gap_longest[bank]) begin
          gap_longest[bank] = int'(sampled - bank_last_result[bank] - 1);
        end
      end
      bank_last_result[bank] = sampled;
    end
    window_last = sampled;
    if (entry.request.tag != 0 && expected.predictable) begin
      if (!tag_bytes_passed.exists(entry.request.tag)) begin
        tag_bytes_passed[entry.request.tag] = 0;
        tag_first_arbitration[entry.request.tag] = arbitration;
        tag_green[entry.request.tag] = 0;
        tag_yellow[entry.request.tag] = 0;
        tag_red[entry.request.tag] = 0;
      end
      case (expected.color)
        COLOR_GREEN: tag_green[entry.request.tag]++;
        COLOR_YELLOW: tag_yellow[entry.request.tag]++;
        default: tag_red[entry.request.tag]++;
      endcase
      if (expected.color != COLOR_RED) begin
        tag_bytes_passed[entry.request.tag] += entry.request.length;
      end
      tag_last_arbitration[entry.request.tag] = arbitration;
    end
    if (keep_results) begin
      tag_results[entry.request.tag].push_back({lane_res_drop[lane], lane_res_mark[lane], lane_res_color[lane]});
      tag_arbitrations[entry.request.tag].push_back(arbitration);
    end
  endtask

  function automatic bit exempt(longint from_cycle, longint to_cycle);
    foreach (exempt_from[position]) begin
      if (from_cycle <= exempt_until[position] && to_cycle >= exempt_from[position]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void window_reset();
    window_results = 0;
    window_first = -1;
    window_last = -1;
  endfunction

  function automatic int largest_head_wait();
    int worst;
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (head_wait_max[lane] > worst) begin
        worst = head_wait_max[lane];
      end
    end
    return worst;
  endfunction

  function automatic real window_rate();
    if (window_first < 0) begin
      return 0.0;
    end
    return real'(window_results) / real'(window_last - window_first + 1);
  endfunction

  // Lane drivers

  always @(negedge core_clk) begin
    drive_lanes();
  end

  task automatic drive_lanes();
    request_t request;
    for (int lane = 0; lane < 4; lane++) begin
      if (!presenting[lane] || taken[lane]) begin
        taken[lane] = 0;
        presenting[lane] = 0;
        if (plan[lane].size() > 0 && plan[lane][0].not_before <= cycle) begin
          presented[lane] = plan[lane].pop_front();
          presenting[lane] = 1;
        end else if (automatic_request(lane, request)) begin
          presented[lane] = request;
          presenting[lane] = 1;
        end
      end
      lane_req_valid[lane] = presenting[lane];
      if (presenting[lane]) begin
        lane_req_index[lane] = presented[lane].index[11:0];
        lane_req_profile[lane] = presented[lane].profile[7:0];
        lane_req_length[lane] = presented[lane].length[13:0];
        lane_req_color[lane] = presented[lane].color[1:0];
      end else begin
        lane_req_index[lane] = 12'(next_random());
        lane_req_profile[lane] = 8'(next_random());
        lane_req_length[lane] = 14'(next_random());
        lane_req_color[lane] = 2'(next_random());
      end
    end
  endtask

  function automatic int random_length();
    int choice;
    choice = random_below(100);
    if (choice < 8) begin
      return random_range(0, 63);
    end
    if (choice < 78) begin
      return random_range(64, 1518);
    end
    if (choice < 95) begin
      return random_range(1519, 9000);
    end
    return random_range(9001, 16383);
  endfunction

  function automatic void spread_generate(int step);
    int order[4];
    int swap;
    int other;
    int local_meter;
    while (spread_generated < step) begin
      spread_generated++;
      for (int lane = 0; lane < 4; lane++) begin
        order[lane] = lane;
      end
      for (int lane = 3; lane > 0; lane--) begin
        other = random_below(lane + 1);
        swap = order[lane];
        order[lane] = order[other];
        order[other] = swap;
      end
      for (int lane = 0; lane < 4; lane++) begin
        spread_bank[spread_generated % 64][lane] = order[lane];
      end
      // A bank never sees one meter in two consecutive steps
      for (int bank = 0; bank < 4; bank++) begin
        do begin
          local_meter = random_below(1024);
        end while (spread_generated > 0
                   && local_meter * 4 + bank == spread_meter[(spread_generated - 1) % 64][bank]);
        spread_meter[spread_generated % 64][bank] = local_meter * 4 + bank;
      end
    end
  endfunction

  function automatic bit automatic_request(int lane, output request_t request);
    int step;
    int bank;
    request.index = 0;
    request.profile = auto_profiles.size() > 0 ? auto_profiles[random_below(auto_profiles.size())] : 0;
    request.length = random_length();
    request.color = random_below(4);
    request.not_before = 0;
    request.tag = auto_tag;
    request.planned = 0;
    if (auto_mode[lane] == AUTO_OFF) begin
      return 0;
    end
    if (auto_stop_cycle >= 0 && cycle >= auto_stop_cycle) begin
      return 0;
    end
    if (auto_mode[lane] == AUTO_SPREAD) begin
      step = spread_next[lane];
      if (step >= spread_steps) begin
        return 0;
      end
      spread_generate(step);
      spread_next[lane]++;
      bank = spread_bank[step % 64][lane];
      request.index = spread_meter[step % 64][bank];
      return 1;
    end
    if (random_below(100) >= auto_percent) begin
      return 0;
    end
    case (auto_mode[lane])
      AUTO_BANK: request.index = (lane + 4 * random_below(256)) * 4 + auto_bank;
      AUTO_METER: request.index = auto_meter;
      AUTO_RANDOM: request.index = random_range(auto_meter_low, auto_meter_high - 1);
      AUTO_FIXED: request.index = auto_lane_meter[lane];
      AUTO_MEMORY: begin
        // Meters far above the sweep pointer, so that its visit is never skipped for an operation on its meter
        bank = MEMORY_BANKS[lane / 2];
        request.index = (MEMORY_TARGETS[lane / 2] + 8 * (64 + lane % 2 + 2 * random_below(32))) * 4 + bank;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic void auto_all(int mode);
    for (int lane = 0; lane < 4; lane++) begin
      auto_mode[lane] = mode;
    end
  endfunction

  function automatic void plan_insert(int lane, request_t request);
    int position;
    request.planned = 1;
    planned_outstanding++;
    position = plan[lane].size();
    while (position > 0 && plan[lane][position - 1].not_before > request.not_before) begin
      position--;
    end
    plan[lane].insert(position, request);
  endfunction

  function automatic request_t make_request(int index, int profile, int length, int color, longint not_before,
                                           int tag);
    request_t request;
    request.index = index;
    request.profile = profile;
    request.length = length;
    request.color = color;
    request.not_before = not_before;
    request.tag = tag;
    request.planned = 0;
    return request;
  endfunction

  // Register port monitor

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_REQUEST = 1;
  localparam int MASTER_RELEASE = 2;

  int master_state = MASTER_IDLE;
  int mgmt_reset_count = 0;
  int mgmt_reset_cycles = 0;
  bit mgmt_checking = 0;
  logic previous_ack = 1'b0;
  realtime previous_mgmt_edge = 0;
  int request_edges = 0;

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    realtime when;
  } abandoned_t;
  abandoned_t abandoned[$];

  always @(posedge mgmt_clk) begin
    mgmt_monitor();
    previous_mgmt_edge = $realtime;
  end

  task automatic mgmt_monitor();
    logic ack;
    ack = mgmt_ack;
    if (mgmt_rst_n === 1'b0) begin
      mgmt_reset_cycles++;
      if (mgmt_reset_cycles >= 4) begin
        mgmt_checking = 1;
      end
    end else begin
      mgmt_reset_cycles = 0;
    end
    if (!mgmt_checking) begin
      previous_ack = ack;
      return;
    end
    if (ack !== 1'b0 && ack !== 1'b1) begin
      report_error("mgmt_ack is unknown");
    end else if (mgmt_reset_cycles >= 4 && ack !== 1'b0) begin
      report_error("mgmt_ack high during management reset");
    end else if (mgmt_rst_n === 1'b1 && ack === 1'b1 && master_state == MASTER_IDLE) begin
      report_error("mgmt_ack high without a transfer");
    end
    if (ack === 1'b1 && previous_ack !== 1'b1) begin
      // Acknowledges rising soon after a core reset falls complete commands from before it, and the port
      // answers STATUS reads itself
      if (previous_mgmt_edge >= core_fall_time + ACK_GRACE && previous_mgmt_edge < core_ready_time
          && !(mgmt_write === 1'b0 && (mgmt_addr & 16'hFFFC) == ADDR_STATUS)) begin
        report_error("mgmt_ack rose during core reset or initialization");
      end
      if (master_state == MASTER_REQUEST && request_edges == 0) begin
        report_error("mgmt_ack rose before the request could be seen");
      end
    end
    if (master_state == MASTER_REQUEST) begin
      request_edges++;
    end
    previous_ack = ack;
  endtask

  // Register port master

  int transfers_raised = 0;
  bit raw_reads = 0;
  longint last_raise_cycle = 0;
  longint last_ack_cycle = 0;
  realtime last_raise_time = 0;
  realtime last_transfer_end = 0;
  bit last_acknowledged = 0;

  // One process drives every transfer; callers hand it the command and wait for its end
  bit command_write = 0;
  bit [15:0] command_address = '0;
  bit [31:0] command_data = '0;
  bit command_immediate = 0;
  bit [31:0] command_read_data = '0;
  bit command_acknowledged = 0;
  int commands_issued = 0;
  int commands_done = 0;

  task automatic mgmt_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit acknowledged, input bit immediate = 0);
    int ticket;
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    commands_issued++;
    ticket = commands_issued;
    wait (commands_done == ticket);
    read_data = command_read_data;
    acknowledged = command_acknowledged;
  endtask

  initial begin
    forever begin
      wait (commands_issued > commands_done);
      serve_transfer(command_write, command_address, command_data, command_read_data, command_acknowledged,
                     command_immediate);
      commands_done++;
    end
  end

  task automatic serve_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit acknowledged, input bit immediate);
    int epoch;
    int core_epoch;
    int edges;
    longint raise_cycle;
    realtime ack_rise_time;
    bit profile_access;
    string kind_text;

    read_data = '0;
    acknowledged = 0;
    kind_text = write ? "write" : "read ";
    if (!immediate) begin
      @(negedge mgmt_clk);
      while (mgmt_rst_n !== 1'b1) begin
        @(negedge mgmt_clk);
      end
    end
    if (mgmt_rst_n !== 1'b1) begin
      report_error("register transfer started during management reset");
      return;
    end
    mgmt_req = 1'b1;
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = write ? data : 32'(next_random());
    master_state = MASTER_REQUEST;
    request_edges = 0;
    epoch = mgmt_reset_count;
    core_epoch = core_reset_count;
    raise_cycle = cycle;
    last_raise_cycle = cycle;
    last_raise_time = $realtime;
    profile_access = write && ((address & 16'hFFFC) == ADDR_PROFILE_WRITE
                               || (address & 16'hFFFC) == ADDR_PROFILE_READ);
    transfers_raised++;

    // Wait for the acknowledge
    edges = 0;
    forever begin
      @(posedge mgmt_clk);
      if (mgmt_reset_count != epoch) begin
        if (trace_transfers) begin
          $display("transfer %s 0x%02h data 0x%08h raised %0.1f ns abandoned", kind_text, address,
                   data, last_raise_time);
        end
        abandon_transfer(write, address, data);
        last_acknowledged = 0;
        return;
      end
      if (mgmt_ack === 1'b1) begin
        break;
      end
      edges++;
      if (edges > MGMT_TIMEOUT) begin
        report_error($sformatf("no acknowledge for %s of 0x%02h", kind_text, address));
        mgmt_req = 1'b0;
        master_state = MASTER_IDLE;
        return;
      end
    end
    read_data = mgmt_rdata;
    if (!write && $isunknown(mgmt_rdata)) begin
      report_error($sformatf("read of 0x%02h returned unknown bits %b", address, mgmt_rdata));
    end
    ack_rise_time = $realtime - MGMT_PERIOD;
    last_ack_cycle = cycle;
    if (profile_access) begin
      exempt_from.push_back(raise_cycle);
      exempt_until.push_back(cycle + 2);
    end

    // Return to zero
    @(negedge mgmt_clk);
    if (mgmt_reset_count == epoch) begin
      mgmt_req = 1'b0;
      mgmt_addr = 16'(next_random());
      mgmt_wdata = 32'(next_random());
      master_state = MASTER_RELEASE;
      edges = 0;
      forever begin
        @(posedge mgmt_clk);
        if (mgmt_reset_count != epoch || mgmt_ack === 1'b0) begin
          break;
        end
        edges++;
        if (edges > MGMT_TIMEOUT) begin
          report_error($sformatf("acknowledge of 0x%02h stayed high", address));
          break;
        end
      end
    end
    master_state = MASTER_IDLE;
    acknowledged = 1;
    last_acknowledged = 1;
    last_transfer_end = $realtime;

    if (trace_transfers) begin
      $display("transfer %s 0x%02h data 0x%08h read 0x%08h raised %0.1f ns acknowledged %0.1f ns",
               kind_text, address, data, read_data, last_raise_time, ack_rise_time);
    end
    if (!write && (address & 16'hFFFC) == ADDR_STATUS) begin
      check_status(read_data, last_raise_time, ack_rise_time);
      return;
    end

    // A command acknowledged while a core reset was under way took effect before it and was wiped
    if (core_epoch != core_reset_count && ack_rise_time < core_ready_time) begin
      return;
    end
    apply_transfer(write, address, data, read_data, raise_cycle, last_ack_cycle);
  endtask

  // STATUS comes from the port's synchronized copy of initialization done, which may lag a change
  function automatic void check_status(bit [31:0] read_data, realtime raise_time, realtime ack_time);
    realtime margin;
    bit expected;
    margin = 3 * MGMT_PERIOD + 4 * core_period;
    if (read_data[31:8] != 0 || read_data[7:4] != REVISION || read_data[3:1] != 0) begin
      report_error($sformatf("STATUS read 0x%08h, expected revision %0d in bits [7:4]", read_data, REVISION));
    end
    if ((core_fall_time > raise_time - margin && core_fall_time < ack_time)
        || (core_ready_time > raise_time - margin && core_ready_time < ack_time)) begin
      return;
    end
    expected = (ack_time >= core_ready_time);
    if (read_data[0] !== expected) begin
      report_error($sformatf("STATUS read %0d, expected %0d", read_data[0], expected));
    end
  endfunction

  function automatic void abandon_transfer(bit write, bit [15:0] address, bit [31:0] data);
    abandoned_t entry;
    model.abandon(write, address, data, cycle);
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.when = $realtime;
    abandoned.push_back(entry);
  endfunction

  // A command cut off by a management reset may still be executed on the state left by a core reset
  function automatic void reapply_abandoned();
    foreach (abandoned[position]) begin
      if (abandoned[position].when >= core_fall_time - 200.0) begin
        model.abandon(abandoned[position].write, abandoned[position].address, abandoned[position].data,
                      cycle);
      end
    end
  endfunction

  function automatic void apply_transfer(bit write, bit [15:0] address, bit [31:0] data, bit [31:0] read_data,
                                         longint raise_cycle, longint ack_cycle);
    bit [31:0] expected;
    bit known;
    longint low;
    longint high;
    bit [15:0] offset;
    bit [15:0] register;

    register = address & 16'hFFFC;
    if (write) begin
      case (register)
        ADDR_METER_INIT: model.meter_init(data[11:0]);
        ADDR_METER_READ: model.meter_read(data[11:0], ack_cycle);
        default: model.register_write(address, data, raise_cycle);
      endcase
      return;
    end

    // Read data
    if (raw_reads) begin
      return;
    end
    if (register == ADDR_TIME) begin
      if (read_data[31:16] != 0) begin
        report_error($sformatf("TIME read 0x%08h", read_data));
      end
      if (model.time_valid) begin
        low = model.ticks_at((raise_cycle > first_ready_cycle) ? raise_cycle : first_ready_cycle);
        high = model.ticks_at(ack_cycle);
        offset = read_data[15:0] - low[15:0];
        if (longint'(offset) > high - low) begin
          report_error($sformatf("TIME read %0d, expected %0d to %0d", read_data[15:0], low[15:0], high[15:0]));
        end
      end
      return;
    end
    known = model.expected_read(address, expected);
    if (register == ADDR_METER_TIME && !known) begin
      if (read_data[31:16] != 0) begin
        report_error($sformatf("METER_TIME read 0x%08h", read_data));
      end
      model.learn_meter_time(read_data[15:0], ack_cycle);
      return;
    end
    if (known && read_data !== expected) begin
      report_error($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, read_data, expected));
    end
  endfunction

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit acknowledged;
    mgmt_transfer(1, address, data, read_data, acknowledged);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit acknowledged;
    mgmt_transfer(0, address, 0, data, acknowledged);
  endtask

  task automatic check_register(bit [15:0] address);
    bit [31:0] data;
    read_register(address, data);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      report_error($sformatf("%s: read of 0x%02h returned 0x%08h, expected 0x%08h", what, address, data, value));
    end
  endtask

  task automatic mgmt_idle(int edges);
    repeat (edges) @(posedge mgmt_clk);
  endtask

  // Register sequences

  task automatic load_profile(int number, bit [127:0] word);
    write_register(ADDR_PROFILE_DATA0, word[31:0]);
    write_register(ADDR_PROFILE_DATA1, word[63:32]);
    write_register(ADDR_PROFILE_DATA2, word[95:64]);
    write_register(ADDR_PROFILE_DATA3, word[127:96]);
    write_register(ADDR_PROFILE_WRITE, number);
  endtask

  // Every copy is read back and compared with the model's single table
  task automatic check_profile_copy(int number, int copy);
    write_register(ADDR_PROFILE_READ, {22'd0, copy[1:0], number[7:0]});
    check_register(ADDR_PROFILE_DATA0);
    check_register(ADDR_PROFILE_DATA1);
    check_register(ADDR_PROFILE_DATA2);
    check_register(ADDR_PROFILE_DATA3);
  endtask

  task automatic check_profile_copies(int number);
    for (int copy = 0; copy < 4; copy++) begin
      check_profile_copy(number, copy);
    end
  endtask

  task automatic read_profile_copy(int number, int copy, output bit [127:0] word);
    bit [31:0] data;
    write_register(ADDR_PROFILE_READ, {22'd0, copy[1:0], number[7:0]});
    read_register(ADDR_PROFILE_DATA0, data);
    word[31:0] = data;
    read_register(ADDR_PROFILE_DATA1, data);
    word[63:32] = data;
    read_register(ADDR_PROFILE_DATA2, data);
    word[95:64] = data;
    read_register(ADDR_PROFILE_DATA3, data);
    word[127:96] = data;
  endtask

  task automatic meter_set(int meter, int committed_tokens, int peak_tokens);
    write_register(ADDR_METER_COMMITTED, committed_tokens);
    write_register(ADDR_METER_PEAK, peak_tokens);
    write_register(ADDR_METER_INIT, meter);
  endtask

  task automatic meter_check(int meter);
    write_register(ADDR_METER_READ, meter);
    check_register(ADDR_METER_COMMITTED);
    check_register(ADDR_METER_PEAK);
    check_register(ADDR_METER_TIME);
  endtask

  task automatic meter_fetch(int meter, output bit [19:0] committed_tokens, output bit [19:0] peak_tokens,
                             output bit [15:0] last_time);
    bit [31:0] data;
    write_register(ADDR_METER_READ, meter);
    read_register(ADDR_METER_COMMITTED, data);
    committed_tokens = data[19:0];
    read_register(ADDR_METER_PEAK, data);
    peak_tokens = data[19:0];
    read_register(ADDR_METER_TIME, data);
    last_time = data[15:0];
  endtask

  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (core_state != CORE_RUN) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        report_error("core never became ready");
        finish_bench();
      end
    end
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (plan[lane].size() > 0 || presenting[lane] || pending[lane].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    auto_all(AUTO_OFF);
    while (!lanes_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error("lanes did not drain");
        finish_bench();
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_results(int limit = 20000);
    int waited;
    waited = 0;
    while (planned_outstanding > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%0d planned requests did not complete", planned_outstanding));
        finish_bench();
      end
    end
  endtask

  function automatic longint cycle_at_tick(longint ticks);
    return model.base_cycle + ((ticks - model.base_ticks) << model.tick_select);
  endfunction

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  // Resets

  int core_resets_released = 0;
  int mgmt_resets_released = 0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_ready_time = 1.0e12;
    core_reset_count++;
  end

  task automatic core_reset_pulse(real delay);
    #(delay);
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
    core_resets_released++;
  endtask

  task automatic mgmt_reset_pulse(real delay);
    #(delay);
    mgmt_rst_n = 1'b0;
    mgmt_req = 1'b0;
    mgmt_reset_count++;
    master_state = MASTER_IDLE;
    #(MGMT_RESET_CYCLES * MGMT_PERIOD);
    mgmt_rst_n = 1'b1;
    mgmt_resets_released++;
  endtask

  task automatic both_reset_pulse(real delay);
    #(delay);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    mgmt_req = 1'b0;
    mgmt_reset_count++;
    master_state = MASTER_IDLE;
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
    core_resets_released++;
    #(MGMT_RESET_CYCLES * MGMT_PERIOD - CORE_RESET_CYCLES * core_period);
    mgmt_rst_n = 1'b1;
    mgmt_resets_released++;
  endtask

  // Profiles

  // Rates between about 1 and 250 bytes per tick, bursts within the profile rule
  function automatic bit [127:0] random_profile();
    profile_fields_t fields;
    longint limit;
    int exponent;
    exponent = random_range(-10, 2);
    fields.committed_exponent = exponent;
    fields.committed_mantissa = random_range(1, 4095);
    if ((longint'(fields.committed_mantissa) << (exponent + 10)) < 1024) begin
      fields.committed_mantissa = (1024 >> (exponent + 10)) + random_range(0, 63);
    end
    if ((longint'(fields.committed_mantissa) << (exponent + 10)) > 256 * 1024) begin
      fields.committed_mantissa = random_range(1, (256 * 1024) >> (exponent + 10));
    end
    fields.peak_exponent = exponent + random_range(0, 2);
    fields.peak_mantissa = fields.committed_mantissa + random_range(0, 4095 - fields.committed_mantissa);
    limit = longint'(fields.committed_mantissa) << (fields.committed_exponent + 15);
    fields.committed_burst = random_range(1500, (limit > 60000) ? 60000 : int'(limit));
    limit = longint'(fields.peak_mantissa) << (fields.peak_exponent + 15);
    fields.peak_burst = random_range(fields.committed_burst, (limit > 120000) ? 120000 : int'(limit));
    if (fields.peak_burst < fields.committed_burst) begin
      fields.peak_burst = fields.committed_burst;
    end
    fields.color_aware = random_below(2);
    fields.actions = 6'(random_below(64));
    return encode_profile(fields);
  endfunction

  function automatic bit [127:0] build_profile(int committed_mantissa, int committed_exponent,
                                              int committed_burst, int peak_mantissa, int peak_exponent,
                                              int peak_burst, bit color_aware, bit [5:0] actions);
    profile_fields_t fields;
    fields.committed_mantissa = committed_mantissa;
    fields.committed_exponent = committed_exponent;
    fields.committed_burst = committed_burst;
    fields.peak_mantissa = peak_mantissa;
    fields.peak_exponent = peak_exponent;
    fields.peak_burst = peak_burst;
    fields.color_aware = color_aware;
    fields.actions = actions;
    return encode_profile(fields);
  endfunction

  task automatic load_random_profiles(int first, int count);
    auto_profiles.delete();
    for (int number = first; number < first + count; number++) begin
      bit [127:0] word;
      word = random_profile();
      if (!profile_in_rule(word)) begin
        report_error($sformatf("bench profile %0d breaks the profile rule", number));
      end
      // Reserved bits are stored as written
      word[31:17] = 15'(next_random());
      word[63:49] = 15'(next_random());
      word[127:122] = 6'(next_random());
      load_profile(number, word);
      auto_profiles.push_back(number);
    end
  endtask

  // Start-up

  // Both resets are held from time zero for their minimum lengths, from whatever state the simulator starts in
  task automatic start_up();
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
    wait_ready();
    $display("lanes ready %0d cycles after the core reset ends", first_ready_cycle - reset_rise_cycle);
    mgmt_idle(4);
    expect_register(ADDR_STATUS, {24'd0, REVISION, 4'd1}, "status after start-up");
  endtask

  task automatic print_latency();
    string line;
    line = "latency histogram (cycles:count)";
    for (int latency = 0; latency < 64; latency++) begin
      if (latency_histogram[latency] != 0) begin
        line = {line, $sformatf(" %0d:%0d", latency, latency_histogram[latency])};
      end
    end
    $display("%s", line);
    line = "queue occupancy at acceptance (entries:count)";
    for (int occupancy = 0; occupancy < 20; occupancy++) begin
      if (occupancy_histogram[occupancy] != 0) begin
        line = {line, $sformatf(" %0d:%0d", occupancy, occupancy_histogram[occupancy])};
      end
    end
    $display("%s", line);
  endtask

  function automatic void clear_statistics();
    latency_max = 0;
    occupancy_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      head_wait_max[lane] = 0;
      lane_results[lane] = 0;
    end
    for (int index = 0; index < 64; index++) begin
      latency_histogram[index] = 0;
    end
    for (int index = 0; index < 20; index++) begin
      occupancy_histogram[index] = 0;
    end
  endfunction

  // Flow helpers

  function automatic longint tag_total(int tag);
    if (!tag_bytes_passed.exists(tag)) begin
      return 0;
    end
    return tag_green[tag] + tag_yellow[tag] + tag_red[tag];
  endfunction

  task automatic wait_tag(int tag, longint count, int limit = 200000);
    int waited;
    waited = 0;
    while (tag_total(tag) < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("flow %0d: %0d of %0d results", tag, tag_total(tag), count));
        finish_bench();
      end
    end
  endtask

  // Arbitration in the given tick needs the request presented in the cycle before
  function automatic longint present_for_tick(longint ticks);
    return cycle_at_tick(ticks) - 1;
  endfunction

  function automatic void plan_at(int lane, int index, int profile, int length, int color, longint ticks, int tag);
    plan_insert(lane, make_request(index, profile, length, color, present_for_tick(ticks), tag));
  endfunction

  task automatic send_one(int lane, int index, int profile, int length, int color, int tag);
    longint previous_total;
    previous_total = tag_total(tag);
    plan_insert(lane, make_request(index, profile, length, color, cycle, tag));
    wait_tag(tag, previous_total + 1);
  endtask

  // Bounds of the time of a management operation, in ticks
  function automatic bit ticks_between(bit [15:0] value, longint low, longint high);
    bit [15:0] offset;
    offset = value - low[15:0];
    return longint'(offset) <= high - low;
  endfunction

  // The scenarios are class methods so that each one compiles as a function of its own
  class bench_scenarios;

    // Sustained workload on spread meters

    localparam int WORKLOAD_STEPS = 10240;

    task test_workload();
      real rate;
      start_up();
      load_random_profiles(1, 8);
      // Saturating refill: the sum passes 2^20 and gives the burst
      load_profile(9, build_profile(4095, 10, 20'hFFFFF, 4095, 15, 20'hFFFFF, 1, 6'b100100));
      auto_profiles.push_back(9);
      check_profile_copies(1);
      check_profile_copies(9);
      wait_cycles(20);

      clear_statistics();
      window_reset();
      check_latency = 1;
      count_stalls = 1;
      stall_cycles = 0;
      spread_steps = WORKLOAD_STEPS;
      spread_generated = -1;
      for (int lane = 0; lane < 4; lane++) begin
        spread_next[lane] = 0;
      end
      auto_all(AUTO_SPREAD);
      while (spread_next[0] < WORKLOAD_STEPS || spread_next[1] < WORKLOAD_STEPS || spread_next[2] < WORKLOAD_STEPS
             || spread_next[3] < WORKLOAD_STEPS) begin
        @(posedge core_clk);
      end
      wait_idle();
      check_latency = 0;
      count_stalls = 0;

      rate = window_rate();
      print_latency();
      figure("spread_ops_per_cycle", rate);
      figure("latency_max_cycles", real'(latency_max));
      figure("queue_occupancy_max", real'(occupancy_max));
      figure("spread_results", real'(window_results));
      figure("spread_window_cycles", real'(window_last - window_first + 1));
      figure("spread_stall_cycles", real'(stall_cycles));
      if (window_results != 4 * WORKLOAD_STEPS) begin
        report_error($sformatf("%0d results for %0d requests", window_results, 4 * WORKLOAD_STEPS));
      end
      if (rate < 3.99) begin
        report_error($sformatf("spread throughput %0.4f below 3.99 operations per cycle", rate));
      end
      if (latency_max > MAX_LATENCY) begin
        report_error($sformatf("largest latency %0d cycles", latency_max));
      end
    endtask

    // Throughput on one bank, one meter and random meters

    task throughput_phase(int mode, int length_cycles, output real rate);
      window_reset();
      auto_stop_cycle = cycle + length_cycles;
      auto_all(mode);
      wait_until_cycle(auto_stop_cycle);
      wait_idle();
      auto_stop_cycle = -1;
      rate = window_rate();
    endtask

    task test_throughput();
      real rate;
      start_up();
      load_random_profiles(1, 4);
      wait_cycles(20);
      clear_statistics();
      auto_percent = 100;

      auto_bank = 2;
      throughput_phase(AUTO_BANK, 1500, rate);
      figure("one_bank_ops_per_cycle", rate);
      if (rate < 0.99) begin
        report_error($sformatf("one-bank throughput %0.4f below 0.99", rate));
      end

      auto_meter = 4 * 77 + 1;
      throughput_phase(AUTO_METER, 1500, rate);
      figure("one_meter_ops_per_cycle", rate);
      if (rate < 0.49) begin
        report_error($sformatf("one-meter throughput %0.4f below 0.49", rate));
      end

      auto_meter_low = 0;
      auto_meter_high = METERS;
      throughput_phase(AUTO_RANDOM, 1500, rate);
      figure("random_ops_per_cycle", rate);

      // Forced sweep slot: every operation of a bank reads the same memory for eight sweep periods, so the visit
      // that falls on that memory finds it busy and must take a slot. Lanes 0 and 1 keep memory 5 of bank 1 busy,
      // lanes 2 and 3 memory 2 of bank 3.
      for (int bank = 0; bank < 4; bank++) begin
        gap_cycles[bank] = 0;
        gap_longest[bank] = 0;
        bank_last_result[bank] = -1;
      end
      count_gaps = 1;
      throughput_phase(AUTO_MEMORY, 8 * 16 * 64 + 200, rate);
      count_gaps = 0;
      figure("sweep_forced_slots_bank1", real'(gap_cycles[1]));
      figure("sweep_forced_slots_bank3", real'(gap_cycles[3]));
      foreach (MEMORY_BANKS[position]) begin
        int bank;
        bank = MEMORY_BANKS[position];
        if (gap_cycles[bank] == 0 || gap_longest[bank] > 1) begin
          report_error($sformatf("bank %0d kept on one memory: %0d empty cycles, longest gap %0d", bank,
                                 gap_cycles[bank], gap_longest[bank]));
        end
      end
    endtask

    // Starvation with the same-meter refusal

    task starvation_case(string name, int mode0, int mode1, int mode2, int mode3, int meter0, int meter1,
                                   int meter2, int meter3);
      int worst;
      longint total;
      int modes[4];
      clear_statistics();
      modes = '{mode0, mode1, mode2, mode3};
      auto_lane_meter = '{meter0, meter1, meter2, meter3};
      auto_stop_cycle = cycle + 1200;
      auto_mode = '{mode0, mode1, mode2, mode3};
      wait_until_cycle(auto_stop_cycle);
      wait_idle();
      auto_stop_cycle = -1;
      worst = 0;
      total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        total += lane_results[lane];
      end
      for (int lane = 0; lane < 4; lane++) begin
        $display("%s: lane %0d results %0d, longest wait at the head %0d cycles", name, lane, lane_results[lane],
                 head_wait_max[lane]);
        if (head_wait_max[lane] > worst) begin
          worst = head_wait_max[lane];
        end
        if (modes[lane] != AUTO_OFF && lane_results[lane] * 10 < total) begin
          report_error($sformatf("%s: lane %0d served %0d of %0d", name, lane, lane_results[lane], total));
        end
      end
      figure({name, "_head_wait_max_cycles"}, real'(worst));
    endtask

    task test_starvation();
      int meter_m;
      int meter_n;
      start_up();
      load_random_profiles(1, 3);
      wait_cycles(20);
      auto_percent = 100;
      for (int bank = 0; bank < 4; bank++) begin
        meter_m = 4 * 100 + bank;
        meter_n = 4 * 101 + bank;
        starvation_case($sformatf("starvation_two_on_one_bank%0d", bank), AUTO_FIXED, AUTO_FIXED, AUTO_FIXED,
                        AUTO_OFF, meter_m, meter_m, meter_n, 0);
        starvation_case($sformatf("starvation_lane0_idle_bank%0d", bank), AUTO_OFF, AUTO_FIXED, AUTO_FIXED,
                        AUTO_FIXED, 0, meter_m, meter_n, meter_m);
      end
      auto_all(AUTO_OFF);
    endtask

    // Register port: profiles, meters, range flag, ECC and tick select

    localparam bit [15:0] REGISTERS[18] = '{ADDR_STATUS, ADDR_TICK, ADDR_PROFILE_DATA0, ADDR_PROFILE_DATA1,
                                            ADDR_PROFILE_DATA2, ADDR_PROFILE_DATA3, ADDR_PROFILE_WRITE,
                                            ADDR_PROFILE_READ, ADDR_RANGE_ERROR, ADDR_METER_COMMITTED,
                                            ADDR_METER_PEAK, ADDR_METER_TIME, ADDR_METER_INIT, ADDR_METER_READ,
                                            ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE, ADDR_ECC_LAST,
                                            ADDR_ECC_INJECT_ARM};
    localparam bit [15:0] UNMAPPED[10] = '{16'h0C, 16'h2C, 16'h3C, 16'h48, 16'h4C, 16'h5C, 16'h6C, 16'h70, 16'h100,
                                           16'hFFFC};
    localparam int DEEP_PROFILE = 8;

    task check_range_flag(string what);
      bit [31:0] data;
      read_register(ADDR_RANGE_ERROR, data);
      if (data[8] !== model.range_flag || data[31:9] !== 0) begin
        report_error($sformatf("%s: RANGE_ERROR 0x%08h, flag expected %0d", what, data, model.range_flag));
      end
    endtask

    task range_case(int number, bit [127:0] word, string what);
      load_profile(number, word);
      check_range_flag(what);
      if (model.range_flag && model.range_number_known) begin
        expect_register(ADDR_RANGE_ERROR, {23'd0, 1'b1, model.range_number}, what);
      end
      check_profile_copy(number, number % 4);
    endtask

    // Meter initialize and read back; the initialize's time lies between the two transfers
    task initialize_and_read(int meter, int committed_tokens, int peak_tokens);
      longint raise_cycle;
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      write_register(ADDR_METER_COMMITTED, committed_tokens);
      write_register(ADDR_METER_PEAK, peak_tokens);
      raise_cycle = cycle;
      write_register(ADDR_METER_INIT, meter);
      meter_fetch(meter, committed_read, peak_read, time_read);
      if (!ticks_between(time_read, model.ticks_at(raise_cycle), model.ticks_at(cycle))) begin
        report_error($sformatf("meter %0d initialized at time %0d, outside %0d to %0d", meter, time_read,
                               model.ticks_at(raise_cycle), model.ticks_at(cycle)));
      end
    endtask

    // Meter reads under lane traffic, kept raw and compared with the meter's history once the traffic is done
    longint watch_raise[$];
    longint watch_ack[$];
    bit [19:0] watch_committed[$];
    bit [19:0] watch_peak[$];
    bit [15:0] watch_time[$];

    function void watch_meter(int meter);
      meter_state_t initial_state;
      model.watched[meter] = 1;
      initial_state.cycle = -1;
      initial_state.committed = model.committed[meter];
      initial_state.peak = model.peak[meter];
      initial_state.last = model.last[meter];
      model.history[meter].delete();
      model.history[meter].push_back(initial_state);
      watch_raise.delete();
      watch_ack.delete();
      watch_committed.delete();
      watch_peak.delete();
      watch_time.delete();
    endfunction

    // The model lags the meter by the pipeline here, so the read data are only stored
    task watched_read(int meter);
      bit [31:0] data;
      watch_raise.push_back(cycle);
      write_register(ADDR_METER_READ, meter);
      watch_ack.push_back(cycle);
      raw_reads = 1;
      read_register(ADDR_METER_COMMITTED, data);
      watch_committed.push_back(data[19:0]);
      read_register(ADDR_METER_PEAK, data);
      watch_peak.push_back(data[19:0]);
      read_register(ADDR_METER_TIME, data);
      watch_time.push_back(data[15:0]);
      raw_reads = 0;
    endtask

    // Each read returns the state after one of the operations around it, and the meter ends as the model does
    task check_watched_reads(int meter);
      bit found;
      int count;
      count = model.history[meter].size();
      foreach (watch_raise[read]) begin
        found = 0;
        for (int position = 0; position < count; position++) begin
          meter_state_t state;
          longint valid_until;
          state = model.history[meter][position];
          valid_until = (position + 1 < count) ? model.history[meter][position + 1].cycle : watch_ack[read] + 100;
          if (state.cycle <= watch_ack[read] && valid_until >= watch_raise[read] - 2
              && state.committed == watch_committed[read] && state.peak == watch_peak[read]
              && state.last[15:0] == watch_time[read]) begin
            found = 1;
          end
        end
        if (!found) begin
          report_error($sformatf("meter %0d read during traffic returned %0d %0d time %0d, a state it never had",
                                 meter, watch_committed[read], watch_peak[read], watch_time[read]));
        end
      end
      $display("meter %0d read %0d times during traffic on it", meter, watch_raise.size());
      model.watched[meter] = 0;
      meter_check(meter);
    endtask

    // Reads during traffic on the meter. Two lanes keep the meter busy every other cycle, so that a read granted next
    // to a lane operation would be seen.
    task read_during_traffic(int meter);
      watch_meter(meter);
      for (int request = 0; request < 150; request++) begin
        plan_insert(2, make_request(meter, 2, random_range(64, 1500), random_below(4), cycle, 51));
        plan_insert(3, make_request(meter, 3, random_range(64, 1500), random_below(4), cycle, 51));
      end
      wait_cycles(20);
      while (planned_outstanding > 40) begin
        watched_read(meter);
      end
      wait_results();
      wait_cycles(20);
      check_watched_reads(meter);
    endtask

    // Reads during traffic that takes the meter every third cycle. The register port moves in steps of four core
    // cycles, so idle steps of 0 to 2 between the reads bring each read to the arbiter in every phase of the traffic,
    // the cycle right after a lane grant included. The meter starts with nearly full 20-bit buckets and a profile
    // that refills about a kilobyte over the case, so every packet is green and debits both buckets, and a lane
    // operation lost beside a read shows in the final state.
    task read_beside_lane(int meter, int lane, int tag);
      longint start;
      int mode;
      mode = auto_mode[lane];
      auto_mode[lane] = AUTO_OFF;
      meter_set(meter, 1000000, 1040000);
      meter_check(meter);
      watch_meter(meter);
      start = cycle + 20;
      for (int request = 0; request < 900; request++) begin
        plan_insert(lane, make_request(meter, DEEP_PROFILE, random_range(64, 1500), random_below(3),
                                       start + 3 * request, tag));
      end
      wait_cycles(40);
      for (int read = 0; planned_outstanding > 60; read++) begin
        mgmt_idle(read % 3);
        watched_read(meter);
      end
      wait_results();
      wait_cycles(20);
      check_watched_reads(meter);
      if (tag_green[tag] != 900) begin
        report_error($sformatf("meter %0d: %0d of 900 packets green beside the reads", meter, tag_green[tag]));
      end
      auto_mode[lane] = mode;
    endtask

    task ecc_lane_case(int lane, int meter, bit [62:0] mask, string what);
      write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
      write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
      check_register(ADDR_ECC_INJECT_LO);
      check_register(ADDR_ECC_INJECT_HI);
      write_register(ADDR_ECC_INJECT_ARM, 1);
      expect_register(ADDR_ECC_INJECT_ARM, 1, {what, ": armed"});
      meter_check(meter);
      expect_register(ADDR_ECC_INJECT_ARM, 1, {what, ": arm kept by a meter read"});
      meter_set(meter, 50000, 100000);
      expect_register(ADDR_ECC_INJECT_ARM, 0, {what, ": arm cleared by the initialize"});
      send_one(lane, meter, 7, 1000, 0, 60);
      check_register(ADDR_ECC_CORRECTED);
      check_register(ADDR_ECC_UNCORRECTABLE);
      check_register(ADDR_ECC_LAST);
      meter_check(meter);
      send_one(lane, meter, 7, 1000, 1, 60);
      check_register(ADDR_ECC_CORRECTED);
      check_register(ADDR_ECC_UNCORRECTABLE);
    endtask

    task ecc_read_case(int lane, int meter, bit [62:0] mask, string what);
      write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
      write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
      write_register(ADDR_ECC_INJECT_ARM, 1);
      meter_set(meter, 1234, 5678);
      meter_check(meter);
      check_register(ADDR_ECC_CORRECTED);
      check_register(ADDR_ECC_UNCORRECTABLE);
      check_register(ADDR_ECC_LAST);
      send_one(lane, meter, 7, 700, 0, 61);
      meter_check(meter);
    endtask

    // Each codeword bit flipped alone in every bank is corrected by a meter read, and all three fields are read
    // back. For a time bit the initialize starts right after a tick edge, and if it ends before the next one its time
    // is exact and the read must return it; the counter at the end shows that every flip was made.
    task ecc_every_bit();
      bit [62:0] mask;
      bit [62:0] previous_mask;
      bit [31:0] data;
      longint raise_cycle;
      longint low;
      longint high;
      int meter;
      int tries;
      previous_mask = {model.inject_high, model.inject_low};
      write_register(ADDR_METER_COMMITTED, 32'hA5A5A);
      write_register(ADDR_METER_PEAK, 32'h5A5A5);
      for (int bank = 0; bank < 4; bank++) begin
        for (int position = 0; position < 63; position++) begin
          meter = (720 + position) * 4 + bank;
          mask = one_bit(position);
          if (mask[31:0] != previous_mask[31:0]) begin
            write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
          end
          if (mask[62:32] != previous_mask[62:32]) begin
            write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
          end
          previous_mask = mask;
          tries = 0;
          do begin
            write_register(ADDR_ECC_INJECT_ARM, 1);
            if (position >= 40 && position < 56) begin
              wait_until_cycle(cycle_at_tick(model.ticks_at(cycle) + 1));
            end
            raise_cycle = cycle;
            write_register(ADDR_METER_INIT, meter);
            low = model.ticks_at(raise_cycle);
            high = model.ticks_at(cycle);
            tries++;
          end while (low != high && position >= 40 && position < 56 && tries < 4);
          write_register(ADDR_METER_READ, meter);
          check_register(ADDR_METER_COMMITTED);
          check_register(ADDR_METER_PEAK);
          read_register(ADDR_METER_TIME, data);
          if (!ticks_between(data[15:0], low, high) || (low == high && data[15:0] != low[15:0])) begin
            report_error($sformatf("meter %0d with bit %0d flipped read time %0d, initialized at %0d to %0d", meter,
                                   position, data[15:0], low, high));
          end
        end
        check_register(ADDR_ECC_CORRECTED);
        check_register(ADDR_ECC_LAST);
      end
      check_register(ADDR_ECC_UNCORRECTABLE);
    endtask

    function bit [62:0] one_bit(int position);
      bit [62:0] mask;
      mask = '0;
      mask[position] = 1'b1;
      return mask;
    endfunction

    // Two lane operations on scratch meters, D cycles apart, give the tick length from their stored times
    task tick_length_case(int select, int distance);
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] first_time;
      bit [15:0] second_time;
      longint first_cycle;
      longint second_cycle;
      longint cycles;
      longint low;
      longint high;
      bit [15:0] ticks;
      int tag;

      write_register(ADDR_TICK, select);
      check_register(ADDR_TICK);
      tag = 70 + select;
      plan_insert(0, make_request(4 * 900, ZERO_PROFILE, 0, 0, cycle + 5, tag));
      plan_insert(0, make_request(4 * 901, ZERO_PROFILE, 0, 0, cycle + 5 + distance, tag));
      wait_tag(tag, 2);
      first_cycle = tag_first_arbitration[tag];
      second_cycle = tag_last_arbitration[tag];
      meter_fetch(4 * 900, committed_read, peak_read, first_time);
      meter_fetch(4 * 901, committed_read, peak_read, second_time);
      cycles = second_cycle - first_cycle;
      low = cycles >> select;
      high = (cycles + (1 << select) - 1) >> select;
      ticks = second_time - first_time;
      $display("tick select %0d: %0d cycles gave %0d ticks", select, cycles, ticks);
      if (longint'(ticks) < low || longint'(ticks) > high) begin
        report_error($sformatf("tick select %0d: %0d cycles gave %0d ticks, expected %0d to %0d", select, cycles,
                               ticks, low, high));
      end
    endtask

    task test_management();
      bit [31:0] data;
      bit [127:0] word;
      longint raise_cycle;
      longint ack_cycle;
      longint start_ticks;
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;

      start_up();

      // Reset values, unmapped and write-only addresses
      foreach (REGISTERS[position]) begin
        check_register(REGISTERS[position]);
      end
      check_register(ADDR_ECC_INJECT_LO);
      check_register(ADDR_ECC_INJECT_HI);
      check_register(ADDR_TIME);
      foreach (UNMAPPED[position]) begin
        check_register(UNMAPPED[position]);
        write_register(UNMAPPED[position], 32'hFFFF_FFFF);
        check_register(UNMAPPED[position]);
      end
      write_register(ADDR_STATUS, 0);
      write_register(ADDR_METER_TIME, 32'hFFFF_FFFF);
      write_register(ADDR_ECC_LAST, 32'hFFFF_FFFF);
      check_register(ADDR_STATUS);
      check_register(ADDR_METER_TIME);
      check_register(ADDR_ECC_LAST);
      write_register(ADDR_PROFILE_DATA0 | 16'h1, 32'hA5A5_5A5A);
      check_register(ADDR_PROFILE_DATA0 | 16'h2);
      check_register(ADDR_PROFILE_DATA0);

      // Profiles for traffic, and one with red actions for the ECC cases
      load_random_profiles(1, 6);
      load_profile(7, build_profile(100, 0, 50000, 200, 0, 100000, 0, 6'b110100));
      check_profile_copies(1);
      check_profile_copies(7);

      // Full traffic on meters that the register cases leave alone
      auto_meter_low = 256;
      auto_meter_high = 2048;
      auto_percent = 100;
      auto_all(AUTO_RANDOM);
      wait_cycles(100);
      check_register(ADDR_TIME);

      // Profile writes to unused profiles and read-back of every copy during traffic
      for (int phase = 0; phase < 8; phase++) begin
        mgmt_idle(phase % 4);
        word = random_profile();
        word[31:17] = 15'(next_random());
        word[127:122] = 6'(next_random());
        load_profile(100 + phase, word);
        for (int copy = 0; copy < 4; copy++) begin
          mgmt_idle(random_below(3));
          check_profile_copy(100 + phase, copy);
        end
        check_profile_copy(1 + phase % 6, phase % 4);
      end
      for (int number = 1; number <= 6; number++) begin
        check_profile_copies(number);
      end

      // Meter initialize and read during traffic, then lane operations on the same meters
      for (int bank = 0; bank < 4; bank++) begin
        int meter;
        meter = (600 + bank) * 4 + bank;
        initialize_and_read(meter, random_range(0, 1500), random_range(0, 3000));
        for (int request = 0; request < 3; request++) begin
          plan_insert(bank, make_request(meter, 1 + bank, random_range(64, 1500), random_below(4),
                                         cycle + 6 * request, 50));
        end
      end
      wait_results();
      for (int bank = 0; bank < 4; bank++) begin
        meter_check((600 + bank) * 4 + bank);
      end
      read_during_traffic(620 * 4 + 2);
      load_profile(DEEP_PROFILE, build_profile(32, 0, 1000000, 64, 0, 20'hFFFFF, 0, 6'b011011));
      for (int bank = 0; bank < 4; bank++) begin
        read_beside_lane((630 + bank) * 4 + bank, bank, 52 + bank);
      end
      check_register(ADDR_TIME);

      // Profile-range flag
      write_register(ADDR_RANGE_ERROR, 32'h100);
      check_range_flag("flag cleared");
      range_case(120, build_profile(100, -16, 10, 100, 0, 1000, 0, 6'b0), "committed exponent -16");
      write_register(ADDR_RANGE_ERROR, 32'h100);
      check_range_flag("flag cleared");
      range_case(121, build_profile(3, -3, 12288, 100, 0, 1000, 0, 6'b0), "committed burst refills in 32,768 ticks");
      range_case(122, build_profile(3, -3, 12289, 100, 0, 1000, 0, 6'b0), "committed burst one byte too large");
      write_register(ADDR_RANGE_ERROR, 32'h100);
      check_range_flag("flag cleared");
      range_case(123, build_profile(100, 0, 1000, 1, -10, 100, 1, 6'b0), "peak burst that cannot refill");
      write_register(ADDR_RANGE_ERROR, 32'h100);
      range_case(124, build_profile(100, -15, 100, 100, -15, 100, 0, 6'b0), "exponent -15 within the rule");
      range_case(125, build_profile(4095, 15, 20'hFFFFF, 4095, 15, 20'hFFFFF, 0, 6'b0), "largest rates");
      range_case(126, build_profile(0, -16, 0, 0, 0, 0, 0, 6'b0), "exponent -16 with zero burst");
      range_case(127, build_profile(100, 0, 1000, 100, 0, 1000, 0, 6'b0), "flag kept by a later good profile");
      write_register(ADDR_RANGE_ERROR, 32'h100);
      check_range_flag("flag cleared");

      // ECC inject: one bit and two bits found by a lane operation, then by a meter read
      ecc_lane_case(0, 700 * 4 + 0, one_bit(random_range(0, 31)), "one bit, lane");
      ecc_lane_case(1, 701 * 4 + 1, one_bit(random_range(0, 31)) | one_bit(random_range(32, 62)), "two bits, lane");
      ecc_read_case(2, 702 * 4 + 2, one_bit(62), "one check bit, read");
      ecc_read_case(3, 703 * 4 + 3, one_bit(56) | one_bit(random_range(57, 62)), "two check bits, read");
      ecc_lane_case(0, 704 * 4 + 0, one_bit(random_range(40, 55)), "one time bit, lane");
      ecc_lane_case(1, 705 * 4 + 1, one_bit(random_range(0, 62)), "one bit, lane, bank 1");
      ecc_lane_case(2, 706 * 4 + 2, one_bit(random_range(0, 62)), "one bit, lane, bank 2");
      ecc_lane_case(3, 707 * 4 + 3, one_bit(random_range(0, 62)), "one bit, lane, bank 3");
      ecc_every_bit();
      write_register(ADDR_ECC_CORRECTED, 0);
      write_register(ADDR_ECC_UNCORRECTABLE, 32'h1234);
      check_register(ADDR_ECC_CORRECTED);
      check_register(ADDR_ECC_UNCORRECTABLE);
      write_register(ADDR_ECC_INJECT_HI, 32'hFFFF_FFFF);
      check_register(ADDR_ECC_INJECT_HI);
      write_register(ADDR_ECC_INJECT_HI, 0);
      write_register(ADDR_ECC_INJECT_LO, 0);
      check_register(ADDR_TIME);

      // Tick select, with the lanes idle
      wait_idle();
      for (int select = 0; select < 16; select++) begin
        write_register(ADDR_TICK, select);
        check_register(ADDR_TICK);
      end
      tick_length_case(10, 2600);
      tick_length_case(3, 400);
      tick_length_case(0, 300);
      if (!model.time_valid) begin
        report_error("time not recovered at tick select 0");
      end

      // A TICK write keeps the value of time
      raise_cycle = cycle;
      start_ticks = model.ticks_at(raise_cycle);
      write_register(ADDR_TICK, 3);
      ack_cycle = cycle;
      send_one(0, 4 * 902, ZERO_PROFILE, 0, 0, 75);
      meter_fetch(4 * 902, committed_read, peak_read, time_read);
      if (!ticks_between(time_read, start_ticks + ((tag_last_arbitration[75] - ack_cycle) >> 3) - 1,
                         start_ticks + (ack_cycle - raise_cycle) + ((tag_last_arbitration[75] - raise_cycle) >> 3) + 1))
      begin
        report_error($sformatf("time %0d after a TICK write from time %0d", time_read, start_ticks));
      end
      write_register(ADDR_TICK, 6);
      check_register(ADDR_TICK);
    endtask

    // Tick select 0: time wrap, clamp, sweep and the review cases

    localparam int DR3_PROFILE = 1;
    localparam int REVIEW_PROFILE = 2;
    localparam int SLOW_PROFILE = 3;
    localparam int SWEEP_PROFILE = 4;
    localparam int FRACTION_PROFILE = 5;
    localparam int DR5_METERS = 44;

    // Brings the model's buckets of a meter below a few hundred bytes with green, then yellow packets
    task drain_meter(int lane, int meter, int profile, int tag);
      int length;
      send_one(lane, meter, profile, 0, 0, tag);
      for (int step = 0; step < 30; step++) begin
        if (model.committed[meter] > 400) begin
          length = model.committed[meter];
          if (length > int'(model.peak[meter])) begin
            length = model.peak[meter];
          end
        end else if (model.peak[meter] > 400) begin
          length = model.peak[meter];
        end else begin
          return;
        end
        if (length > 16383) begin
          length = 16383;
        end
        send_one(lane, meter, profile, length, 0, tag);
      end
      report_error($sformatf("meter %0d did not drain", meter));
    endtask

    // Pairs on one meter 2 to 6 cycles apart, each lane on its own bank with a filler meter in every other slot, so
    // that the times of the older operations in the bypass cross the 512- and 1,024-tick edges of time bit 9
    task bypass_across_edges(int local_meter, int cycles, int tag);
      int slot;
      int filler;
      for (int lane = 0; lane < 4; lane++) begin
        slot = 0;
        filler = 0;
        for (int step = lane; slot < cycles; step++) begin
          int distance;
          distance = 2 + step % 5;
          plan_insert(lane, make_request(4 * local_meter + lane, FRACTION_PROFILE, random_range(100, 400), 0,
                                         cycle, tag));
          slot++;
          for (int gap = 1; gap < distance; gap++) begin
            plan_insert(lane, make_request(4 * (local_meter + 1 + filler % 8) + lane, FRACTION_PROFILE,
                                           random_range(100, 400), 0, cycle, tag));
            filler++;
            slot++;
          end
        end
      end
      wait_results(4 * cycles + 2000);
      for (int lane = 0; lane < 4; lane++) begin
        meter_check(4 * local_meter + lane);
      end
    endtask

    // A read of an idle meter, whose elapsed time is past the clamp, writes it back with last = now - 32,768; with
    // time bit 15 set the written time has bit 15 clear
    task late_read_high_time(int meter);
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] first_time;
      bit [15:0] second_time;
      longint raise_cycle;
      longint ack_cycle;
      longint low;
      longint high;
      raise_cycle = cycle;
      meter_fetch(meter, committed_read, peak_read, first_time);
      ack_cycle = cycle;
      low = model.ticks_at(raise_cycle);
      high = model.ticks_at(ack_cycle);
      if (low[15] != 1'b1 || high[15] != 1'b1) begin
        report_error($sformatf("meter %0d read from tick %0d to %0d, outside time bit 15", meter, low, high));
      end
      if (!ticks_between(first_time, low - CLAMP_TICKS - 16384 - 64, high - CLAMP_TICKS)) begin
        report_error($sformatf("idle meter %0d read at ticks %0d to %0d: time %0d", meter, low, high, first_time));
      end
      meter_fetch(meter, committed_read, peak_read, second_time);
      if (!ticks_between(second_time, low - CLAMP_TICKS, model.ticks_at(cycle) - CLAMP_TICKS)) begin
        report_error($sformatf("meter %0d read at ticks %0d to %0d kept time %0d, expected now - 32768", meter, low,
                               high, second_time));
      end
      if (committed_read != 0 || peak_read != 0) begin
        report_error($sformatf("idle meter %0d read %0d %0d", meter, committed_read, peak_read));
      end
    endtask

    // Every codeword bit flipped alone in 63 meters of one bank and found by the sweep alone. The initializes run at
    // the longest tick, each between two TIME reads of equal value, so that its time is exact; then the sweep goes
    // round at tick select 0 beside traffic on other meters of the bank, and meter reads find every word corrected.
    task sweep_every_bit(int bank, int first_local, int tag);
      bit [31:0] data;
      bit [31:0] time_before;
      bit [31:0] time_after;
      bit [15:0] init_time[63];
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      bit [62:0] mask;
      int meter;
      int tries;
      longint start;

      wait_idle();
      write_register(ADDR_TICK, 10);
      write_register(ADDR_METER_COMMITTED, 32'h5A5A5);
      write_register(ADDR_METER_PEAK, 32'hA5A5A);
      for (int position = 0; position < 63; position++) begin
        meter = 4 * (first_local + position) + bank;
        mask = one_bit(position);
        write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
        write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
        tries = 0;
        do begin
          write_register(ADDR_ECC_INJECT_ARM, 1);
          read_register(ADDR_TIME, time_before);
          write_register(ADDR_METER_INIT, meter);
          read_register(ADDR_TIME, time_after);
          tries++;
        end while (time_before != time_after && tries < 4);
        if (time_before != time_after) begin
          report_error($sformatf("meter %0d: no initialize within one tick", meter));
        end
        init_time[position] = time_before[15:0];
      end
      write_register(ADDR_ECC_CORRECTED, 0);
      write_register(ADDR_ECC_UNCORRECTABLE, 0);

      // Time recovered at tick select 0, then a whole sweep round with traffic
      write_register(ADDR_TICK, 0);
      send_one(0, 4 * 1000, ZERO_PROFILE, 0, 0, tag);
      meter_check(4 * 1000);
      if (!model.time_valid) begin
        report_error("time not recovered after TICK = 0");
      end
      start = cycle;
      for (int lane = 0; lane < 4; lane++) begin
        for (int request = 0; request < 16384 / 16; request++) begin
          plan_insert(lane, make_request(4 * random_range(first_local + 70, first_local + 200) + bank, ZERO_PROFILE, 0,
                                         0, start + 16 * request + 4 * lane, tag));
        end
      end
      wait_results(16384 + 2000);
      wait_until_cycle(start + 16384 + 16 * 64);

      read_register(ADDR_ECC_CORRECTED, data);
      figure("sweep_every_bit_corrected", real'(data));
      if (data != 63) begin
        report_error($sformatf("sweep round over 63 one-bit errors counted %0d corrected", data));
      end
      read_register(ADDR_ECC_UNCORRECTABLE, data);
      if (data != 0) begin
        report_error($sformatf("sweep round over 63 one-bit errors counted %0d uncorrectable", data));
      end
      read_register(ADDR_ECC_LAST, data);
      if (data[31:12] != 0 || data[11:0] % 4 != bank || data[11:0] / 4 < first_local
          || data[11:0] / 4 >= first_local + 63) begin
        report_error($sformatf("ECC_LAST 0x%0h after the sweep round", data));
      end
      for (int position = 0; position < 63; position++) begin
        meter = 4 * (first_local + position) + bank;
        meter_fetch(meter, committed_read, peak_read, time_read);
        if (committed_read != 20'h5A5A5 || peak_read != 20'hA5A5A || time_read != init_time[position]) begin
          report_error($sformatf("meter %0d with bit %0d flipped, after the sweep: %0h %0h time %0d, expected time %0d",
                                 meter, position, committed_read, peak_read, time_read, init_time[position]));
        end
      end
      read_register(ADDR_ECC_CORRECTED, data);
      if (data != 63) begin
        report_error($sformatf("reads after the sweep round found %0d more errors", data - 63));
      end
    endtask

    // Check bits of each codeword position, as the Hsiao columns of the specification: weight-3 columns, then
    // weight-5 columns, each in increasing order, then one check bit each
    function bit [6:0] position_column(int position);
      int found;
      found = 0;
      if (position >= 56) begin
        return 7'(1 << (position - 56));
      end
      for (int weight = 3; weight <= 5; weight += 2) begin
        for (int value = 0; value < 128; value++) begin
          if ($countones(7'(value)) == weight) begin
            if (found == position) begin
              return 7'(value);
            end
            found++;
          end
        end
      end
      return '0;
    endfunction

    // Two flipped bits for each of the 63 even nonzero syndromes, each found by a meter read as uncorrectable
    task ecc_every_double(int bank, int first_local);
      bit [31:0] data;
      bit [62:0] mask;
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      longint raise_cycle;
      int meter;
      int count;

      write_register(ADDR_ECC_CORRECTED, 0);
      write_register(ADDR_ECC_UNCORRECTABLE, 0);
      write_register(ADDR_METER_COMMITTED, 32'h12345);
      write_register(ADDR_METER_PEAK, 32'h6789A);
      count = 0;
      for (int syndrome = 1; syndrome < 128; syndrome++) begin
        if ($countones(7'(syndrome)) % 2 == 0) begin
          mask = '0;
          for (int first = 0; first < 63 && mask == '0; first++) begin
            for (int second = first + 1; second < 63 && mask == '0; second++) begin
              if ((position_column(first) ^ position_column(second)) == 7'(syndrome)) begin
                mask = one_bit(first) | one_bit(second);
              end
            end
          end
          meter = 4 * (first_local + count) + bank;
          write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
          write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
          write_register(ADDR_ECC_INJECT_ARM, 1);
          raise_cycle = cycle;
          write_register(ADDR_METER_INIT, meter);
          meter_fetch(meter, committed_read, peak_read, time_read);
          if (committed_read != 0 || peak_read != 0
              || !ticks_between(time_read, model.ticks_at(raise_cycle), model.ticks_at(cycle))) begin
            report_error($sformatf("meter %0d with syndrome 0x%02h read %0d %0d time %0d", meter, syndrome,
                                   committed_read, peak_read, time_read));
          end
          count++;
        end
      end
      read_register(ADDR_ECC_UNCORRECTABLE, data);
      if (data != count) begin
        report_error($sformatf("%0d uncorrectable errors counted for %0d two-bit words", data, count));
      end
      read_register(ADDR_ECC_CORRECTED, data);
      if (data != 0) begin
        report_error($sformatf("%0d corrected errors counted for two-bit words", data));
      end
    endtask

    // Visit time of an idle meter past the clamp, from the last time that the visit wrote back
    task visit_time(int meter, output longint visit);
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      meter_fetch(meter, committed_read, peak_read, time_read);
      visit = model.unwrap(time_read, model.ticks_at(cycle) - CLAMP_TICKS) + CLAMP_TICKS;
    endtask

    // A meter that no lane, initialize or read has touched since the core reset
    function bit untouched(int meter);
      return model.meter_known[meter] && model.last_known[meter] && model.last[meter] == 0
             && model.committed[meter] == 0 && model.peak[meter] == 0 && model.inject[meter] == '0
             && !model.watched[meter];
    endfunction

    // Sweep pace at tick select 0, with the lanes idle. Eight untouched meters of one memory row are visited in turn
    // 16 ticks apart, and each visit past the clamp writes back last = now - 32,768, so their last times step by
    // exactly 16. The row is taken ahead of the sweep and read once the sweep has passed it. Meters that only a read
    // has touched are skipped by number: the calibration meters of the forced-slot case and the probes above.
    task sweep_pace(int bank);
      localparam int CALIBRATION = 99;
      longint calibration_visit;
      longint visit[8];
      int first;
      bit clear;
      visit_time(4 * CALIBRATION + bank, calibration_visit);
      first = (CALIBRATION + int'((model.ticks_at(cycle) - calibration_visit) / 16) + 24) & ~7;
      do begin
        first = (first + 8) % 1024;
        clear = !(first inside {96, 192, 296, 1008});
        for (int position = 0; position < 8; position++) begin
          clear &= untouched(4 * (first + position) + bank);
        end
      end while (!clear);
      wait_until_cycle(cycle_at_tick(calibration_visit + 16 * (((first + 8 - CALIBRATION) + 1024) % 1024) + 32));
      for (int position = 0; position < 8; position++) begin
        visit_time(4 * (first + position) + bank, visit[position]);
      end
      $display("sweep pace: bank %0d meters %0d to %0d visited at %0d to %0d", bank, first, first + 7, visit[0],
               visit[7]);
      for (int position = 1; position < 8; position++) begin
        if (visit[position] - visit[position - 1] != 16) begin
          report_error($sformatf("sweep pace: bank %0d meter %0d visited at %0d, meter %0d at %0d", bank,
                                 first + position - 1, visit[position - 1], first + position, visit[position]));
        end
      end
    endtask

    // Forced sweep slot at tick select 0. An idle meter's last time gives the sweep's pace; traffic then reads the
    // memory of idle meter P in every cycle from before the sweep reaches it. With the two visits before P 16 ticks
    // apart, the visit of P needs 16 ticks and then 64 cycles without a free memory. The bank sees an arbitration
    // 4 cycles later in B0, and the top leaves its empty B0 cycle within 8 cycles after the request, so the visit of
    // P comes 84 to 88 ticks after the previous one. P lies in the given memory, since the sweep's test for a free
    // memory must hold for all eight.
    task forced_slot_timing(int bank, int memory, int tag);
      localparam int CALIBRATION = 100;
      longint calibration_visit;
      longint due;
      longint start;
      longint visit[3];
      int target;
      int ahead;
      visit_time(4 * CALIBRATION + bank, calibration_visit);
      ahead = int'((model.ticks_at(cycle) + 300 - calibration_visit + 15) / 16);
      target = CALIBRATION + ahead;
      if (target > 772) begin
        target = 520;
      end else if (target < 8 * 17) begin
        target += 8 * 16;
      end
      target += (memory - target) & 7;
      due = calibration_visit + 16 * (target - CALIBRATION);
      while (due < model.ticks_at(cycle) + 200) begin
        due += 16384;
      end
      start = cycle_at_tick(due - 100);
      for (int lane = 0; lane < 4; lane++) begin
        for (int request = 0; request < 100; request++) begin
          plan_insert(lane, make_request(4 * (target - 8 * (1 + lane + 4 * (request % 4))) + bank, ZERO_PROFILE, 0, 0,
                                         start - 1, tag));
        end
      end
      wait_results();
      for (int position = 0; position < 3; position++) begin
        visit_time(4 * (target - 2 + position) + bank, visit[position]);
      end
      $display("forced slot: meter %0d visits at %0d, %0d and %0d, traffic from %0d to %0d", 4 * target + bank,
               visit[0], visit[1], visit[2], model.ticks_at(tag_first_arbitration[tag]),
               model.ticks_at(tag_last_arbitration[tag]));
      figure($sformatf("forced_slot_visit_distance_bank%0d", bank), real'(visit[2] - visit[1]));
      if (visit[1] - visit[0] != 16 || model.ticks_at(tag_first_arbitration[tag]) > visit[1]
          || model.ticks_at(tag_last_arbitration[tag]) < visit[2]) begin
        report_error($sformatf("forced slot in bank %0d: the sweep was off its pace, or the traffic missed its visit",
                               bank));
      end
      if (visit[2] - visit[1] < 16 + 64 + 4 || visit[2] - visit[1] > 16 + 64 + 8) begin
        report_error($sformatf("forced slot in bank %0d memory %0d: visit %0d ticks after the last, expected 84 to 88",
                               bank, memory, visit[2] - visit[1]));
      end
    endtask

    task test_tick_zero();
      longint now;
      longint drained;
      longint window;
      longint low;
      longint high;
      real rate;
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      bit [31:0] data;
      bit [31:0] corrected_before;
      bit [31:0] corrected_after;
      int local_meter;
      int offset;
      longint visit;

      start_up();

      // Tick select 0, and the time recovered from a lane operation and a meter read
      write_register(ADDR_TICK, 0);
      send_one(0, 4 * 1000, ZERO_PROFILE, 0, 0, 90);
      meter_check(4 * 1000);
      if (!model.time_valid) begin
        report_error("time not recovered after TICK = 0");
        finish_bench();
      end
      load_profile(DR3_PROFILE, build_profile(8, -10, 256, 8, 0, 4000, 0, 6'b100100));
      load_profile(REVIEW_PROFILE, build_profile(12, -8, 1500, 11, 0, 2816, 0, 6'b100000));
      load_profile(SLOW_PROFILE, build_profile(10, 0, 300000, 20, 0, 600000, 0, 6'b110001));
      load_profile(SWEEP_PROFILE, build_profile(1, 0, 1000, 2, 0, 2000, 0, 6'b100100));
      load_profile(FRACTION_PROFILE, build_profile(3, -2, 20000, 5, -1, 40000, 1, 6'b010110));
      now = model.ticks_at(cycle);
      $display("set-up done at tick %0d", now);
      if (now > 1900) begin
        report_error($sformatf("set-up ran to tick %0d", now));
      end

      // DR-3: a 0.1 byte per tick flow (0.8 Gb/s at 1 ns ticks) against a 1 Gb/s peak, never red
      for (int packet = 0; packet <= 20; packet++) begin
        plan_at(0, 4 * 10 + 0, DR3_PROFILE, 100, 0, 2000 + 1000 * packet, 1);
      end

      // Second review: 1,500 bytes every 64 ticks against 11 bytes per tick of peak rate
      for (int packet = 0; packet < 250; packet++) begin
        plan_at(3, 4 * 10 + 3, REVIEW_PROFILE, 1500, 0, 2000 + 64 * packet, 2);
      end

      // Time wrap: meters touched at tick 3000 and again more than 65,536 ticks later
      plan_at(0, 4 * 20 + 0, SLOW_PROFILE, 5000, 0, 3000, 3);
      plan_at(0, 4 * 21 + 0, FRACTION_PROFILE, 3000, 0, 3002, 3);
      for (int packet = 0; packet < 4; packet++) begin
        plan_at(0, 4 * 20 + 0, SLOW_PROFILE, 8000, 0, 3000 + 65536 + 200 + 4 * packet, 4);
        plan_at(0, 4 * 21 + 0, FRACTION_PROFILE, 6000, packet % 2, 3002 + 65536 + 200 + 4 * packet, 4);
      end

      // A meter in every bank idle since initialization, first used after the wrap
      for (int bank = 0; bank < 4; bank++) begin
        for (int packet = 0; packet < 3; packet++) begin
          plan_at(bank, 4 * 30 + bank, SLOW_PROFILE, 9000, 0, 66000 + 4 * packet, 5);
        end
      end

      // DR-5, past the clamp: one request per meter at offsets -6 to +37 ticks from its predicted visit
      for (int position = 0; position < DR5_METERS; position++) begin
        local_meter = 200 + position;
        offset = position - 6;
        visit = 2 * 16384 + 16 * local_meter;
        for (int follow = 0; follow < 3; follow++) begin
          plan_at(1, 4 * local_meter + 1, SWEEP_PROFILE, 600, 0, visit + offset + 20 * follow, 7);
        end
      end

      // DR-4: drain a slow bucket, leave it for three clamp periods, then send a burst
      wait_until_cycle(cycle_at_tick(2900));
      drain_meter(2, 4 * 40 + 2, SLOW_PROFILE, 6);
      drained = model.ticks_at(tag_last_arbitration[6]);
      $display("DR-4 meter drained at tick %0d: committed %0d peak %0d", drained, model.committed[4 * 40 + 2],
               model.peak[4 * 40 + 2]);
      for (int packet = 0; packet < 40; packet++) begin
        plan_at(2, 4 * 40 + 2, SLOW_PROFILE, 16383, 0, drained + 3 * CLAMP_TICKS + 100 + 2 * packet, 8);
      end

      // DR-5 with a single-bit error: initialize after the sweep's first visit, request around its second
      wait_until_cycle(cycle_at_tick(10800));
      // The sweep and a lane operation may both count one injected error
      model.ecc_known = 0;
      write_register(ADDR_METER_COMMITTED, 1000);
      write_register(ADDR_METER_PEAK, 2000);
      for (int position = 0; position < DR5_METERS; position++) begin
        bit [62:0] mask;
        local_meter = 600 + position;
        mask = one_bit(random_range(0, 62));
        write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
        write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
        write_register(ADDR_ECC_INJECT_ARM, 1);
        write_register(ADDR_METER_INIT, 4 * local_meter + 2);
      end
      // Two-bit errors that only the sweep's second visit finds
      for (int position = 0; position < 4; position++) begin
        write_register(ADDR_ECC_INJECT_LO, 32'h0000_0101 << position);
        write_register(ADDR_ECC_INJECT_HI, 0);
        write_register(ADDR_ECC_INJECT_ARM, 1);
        write_register(ADDR_METER_INIT, 4 * (800 + position) + 3);
      end
      // One-bit errors in every bank that only the sweep's second visit finds
      for (int bank = 0; bank < 4; bank++) begin
        write_register(ADDR_METER_COMMITTED, 1111 * (bank + 1));
        write_register(ADDR_METER_PEAK, 2222 * (bank + 1));
        write_register(ADDR_ECC_INJECT_LO, 32'h1 << (8 * bank + 3));
        write_register(ADDR_ECC_INJECT_HI, 0);
        write_register(ADDR_ECC_INJECT_ARM, 1);
        write_register(ADDR_METER_INIT, 4 * 900 + bank);
      end
      now = model.ticks_at(cycle);
      $display("injected meters initialized by tick %0d", now);
      if (now > 16384 + 16 * 600 - 10) begin
        report_error("injected meters initialized too late");
      end
      for (int position = 0; position < DR5_METERS; position++) begin
        local_meter = 600 + position;
        offset = position - 6;
        visit = 16384 + 16 * local_meter;
        for (int follow = 0; follow < 3; follow++) begin
          plan_at(2, 4 * local_meter + 2, SWEEP_PROFILE, 600, 0, visit + offset + 20 * follow, 9);
        end
      end

      // DR-3 and second-review results
      wait_tag(1, 21);
      figure("dr3_green", real'(tag_green[1]));
      figure("dr3_yellow", real'(tag_yellow[1]));
      figure("dr3_red", real'(tag_red[1]));
      if (tag_red[1] != 0) begin
        report_error($sformatf("DR-3 flow below the peak rate had %0d red packets", tag_red[1]));
      end
      wait_tag(2, 250);
      window = tag_last_arbitration[2] - tag_first_arbitration[2] + 64;
      rate = real'(tag_bytes_passed[2]) / real'(window);
      figure("review_pass_bytes_per_tick", rate);
      if (tag_bytes_passed[2] > 11 * window + 2816 || tag_bytes_passed[2] < 11 * window - 1500) begin
        report_error($sformatf("second review flow passed %0d bytes in %0d ticks", tag_bytes_passed[2], window));
      end

      // The sweep rewrote the uncorrectable words empty at its visit, well before this read
      wait_tag(9, 3 * DR5_METERS);
      wait_until_cycle(cycle_at_tick(16384 + 16 * 803 + 600));
      for (int position = 0; position < 4; position++) begin
        meter_fetch(4 * (800 + position) + 3, committed_read, peak_read, time_read);
        visit = 16384 + 16 * (800 + position);
        if (committed_read != 0 || peak_read != 0 || time_read < visit || time_read > visit + 64) begin
          report_error($sformatf("meter %0d with two flipped bits after the sweep: %0d %0d time %0d, visit near %0d",
                                 4 * (800 + position) + 3, committed_read, peak_read, time_read, visit));
        end
      end
      read_register(ADDR_ECC_UNCORRECTABLE, data);
      figure("sweep_uncorrectable_errors", real'(data));
      if (data != 4) begin
        report_error($sformatf("%0d uncorrectable errors counted for four words found by the sweep", data));
      end
      read_register(ADDR_ECC_CORRECTED, corrected_before);
      wait_until_cycle(cycle_at_tick(16384 + 16 * 900 + 600));
      read_register(ADDR_ECC_CORRECTED, data);
      for (int bank = 0; bank < 4; bank++) begin
        meter_fetch(4 * 900 + bank, committed_read, peak_read, time_read);
        if (committed_read != 1111 * (bank + 1) || peak_read != 2222 * (bank + 1)) begin
          report_error($sformatf("meter %0d after the sweep corrected one bit: %0d %0d", 4 * 900 + bank,
                                 committed_read, peak_read));
        end
      end
      read_register(ADDR_ECC_CORRECTED, corrected_after);
      figure("sweep_corrected_errors", real'(data - corrected_before));
      if (data != corrected_before + 4 || corrected_after != data) begin
        report_error($sformatf("corrected count %0d, then %0d after the sweep and %0d after the reads", corrected_before,
                               data, corrected_after));
      end

      // DR-5 meters read back against the model
      wait_tag(7, 3 * DR5_METERS);
      meter_fetch(4 * 199 + 1, committed_read, peak_read, time_read);
      $display("sweep probe: meter %0d time %0d, predicted visit minus 32768 is %0d", 4 * 199 + 1, time_read,
               16 * 199);
      for (int position = 0; position < DR5_METERS; position++) begin
        meter_check(4 * (200 + position) + 1);
        meter_check(4 * (600 + position) + 2);
      end
      read_register(ADDR_ECC_CORRECTED, data);
      figure("dr5_corrected_errors", real'(data));
      // The four one-bit words found by the sweep alone are in this count too
      if (data < DR5_METERS + 4 || data > 2 * DR5_METERS + 4) begin
        report_error($sformatf("%0d corrected errors counted for %0d injected meters", data, DR5_METERS));
      end

      // Wrap, clamp and a meter idle since initialization
      wait_tag(5, 12);
      wait_tag(4, 8);
      meter_check(4 * 20 + 0);
      meter_check(4 * 21 + 0);
      for (int bank = 0; bank < 4; bank++) begin
        meter_check(4 * 30 + bank);
      end
      check_register(ADDR_TIME);
      wait_until_cycle(cycle_at_tick(70000));
      meter_fetch(4 * 300 + 3, committed_read, peak_read, time_read);
      low = model.ticks_at(cycle);
      high = low - longint'(16'(low[15:0] - time_read));
      if (committed_read != 0 || peak_read != 0 || low - high < CLAMP_TICKS || low - high > CLAMP_TICKS + 16384 + 64)
      begin
        report_error($sformatf("idle meter read at tick %0d: %0d %0d time %0d", low, committed_read, peak_read,
                               time_read));
      end

      // DR-4 burst
      wait_tag(8, 40);
      figure("dr4_green", real'(tag_green[8]));
      figure("dr4_yellow", real'(tag_yellow[8]));
      if (tag_green[8] < 18) begin
        report_error($sformatf("DR-4 burst after a long idle gave %0d green packets", tag_green[8]));
      end
      meter_check(4 * 40 + 2);

      // Time bypass across the edges of time bit 9 with time bit 15 set, then reads of idle meters past the clamp
      now = model.ticks_at(cycle);
      $display("bypass pairs from tick %0d", now);
      bypass_across_edges(960, 6000, 91);
      for (int bank = 0; bank < 4; bank++) begin
        late_read_high_time(4 * 1010 + bank);
      end

      // Sweep pace, then a forced slot in every bank, with memories from both halves
      for (int bank = 0; bank < 4; bank++) begin
        sweep_pace(bank);
      end
      forced_slot_timing(0, 6, 94);
      forced_slot_timing(1, 5, 95);
      forced_slot_timing(2, 3, 96);
      forced_slot_timing(3, 1, 93);

      // One-bit errors in every codeword position found by the sweep alone
      sweep_every_bit(0, 400, 92);
      ecc_every_double(1, 400);
    endtask

    // Resets

    localparam int SWEEP_READ = 0;
    localparam int SWEEP_WRITE = 1;

    // Transfer under test; the reset sweeps cover every cycle from its request to its acknowledge going low
    task sweep_transfer(int kind, int meter, int number, output bit acknowledged);
      bit [31:0] data;
      if (kind == SWEEP_READ) begin
        mgmt_transfer(1, ADDR_METER_READ, meter, data, acknowledged);
      end else begin
        mgmt_transfer(1, ADDR_PROFILE_WRITE, number, data, acknowledged);
      end
    endtask

    task measure_transfer(int kind, int meter, int number, output real duration);
      bit acknowledged;
      real longest;
      longest = 0.0;
      for (int trial = 0; trial < 4; trial++) begin
        sweep_transfer(kind, meter, number, acknowledged);
        if (last_transfer_end - last_raise_time > longest) begin
          longest = last_transfer_end - last_raise_time;
        end
      end
      duration = longest;
    endtask

    task stage_profile(bit [127:0] word);
      write_register(ADDR_PROFILE_DATA0, word[31:0]);
      write_register(ADDR_PROFILE_DATA1, word[63:32]);
      write_register(ADDR_PROFILE_DATA2, word[95:64]);
      write_register(ADDR_PROFILE_DATA3, word[127:96]);
    endtask

    task mixed_transfers(int count);
      bit [31:0] data;
      bit acknowledged;
      for (int transfer = 0; transfer < count; transfer++) begin
        case (transfer % 4)
          0: mgmt_transfer(1, ADDR_PROFILE_DATA0, 32'(next_random()), data, acknowledged);
          1: mgmt_transfer(0, ADDR_PROFILE_DATA0, 0, data, acknowledged);
          2: mgmt_transfer(1, ADDR_METER_COMMITTED, 32'(next_random()), data, acknowledged);
          default: mgmt_transfer(0, ADDR_STATUS, 0, data, acknowledged);
        endcase
      end
    endtask

    task after_reset_traffic();
      load_random_profiles(1, 3);
      auto_meter_low = 0;
      auto_meter_high = METERS;
      auto_percent = 60;
      auto_all(AUTO_RANDOM);
      wait_cycles(300);
      wait_idle();
    endtask

    // Lane requests held from the first cycle after a core reset, on four banks, are taken in the first ready cycle
    function void plan_first_access(longint release_cycle);
      for (int lane = 0; lane < 4; lane++) begin
        plan_insert(lane, make_request(4 * (40 + lane) + lane, 1, (lane == 0) ? 0 : 100 * lane, lane,
                                       release_cycle - 2, 100 + lane));
      end
    endfunction

    task check_first_access();
      for (int lane = 0; lane < 4; lane++) begin
        wait_tag(100 + lane, 1);
        // Accepted at the end of the first ready cycle, granted in the next
        if (tag_last_arbitration[100 + lane] != first_ready_cycle + 1) begin
          report_error($sformatf("lane %0d request from the first cycle after reset granted in cycle %0d, ready in %0d",
                                 lane, tag_last_arbitration[100 + lane], first_ready_cycle));
        end
        tag_bytes_passed.delete(100 + lane);
        tag_green.delete(100 + lane);
        tag_yellow.delete(100 + lane);
        tag_red.delete(100 + lane);
      end
    endtask

    // Sweep after a core reset, with the lanes idle: a one-bit error in meter 0 of every bank, then the error
    // registers half-way between the first visits at the reset tick. Every core register returns to its reset value,
    // so these read the same after each core reset.
    task sweep_after_reset(output bit [31:0] seen[4]);
      model.ecc_known = 0;
      write_register(ADDR_ECC_INJECT_LO, 32'h1);
      for (int bank = 0; bank < 4; bank++) begin
        write_register(ADDR_ECC_INJECT_ARM, 1);
        write_register(ADDR_METER_INIT, bank);
      end
      if (cycle > first_ready_cycle + 900) begin
        report_error($sformatf("errors injected only %0d cycles after the core was ready", cycle - first_ready_cycle));
      end
      for (int point = 0; point < 2; point++) begin
        wait_until_cycle(first_ready_cycle + 1536 + 1024 * point);
        read_register(ADDR_ECC_CORRECTED, seen[2 * point]);
        read_register(ADDR_ECC_LAST, seen[2 * point + 1]);
      end
      $display("sweep after core reset: corrected %0d, last 0x%0h, then %0d, 0x%0h", seen[0], seen[1], seen[2],
               seen[3]);
      for (int bank = 0; bank < 4; bank++) begin
        meter_check(bank);
      end
    endtask

    task test_reset_core();
      real duration;
      real delay;
      bit acknowledged;
      bit [31:0] data;
      bit [31:0] first_seen[4];
      bit [31:0] later_seen[4];
      int meter;
      longint release_cycle;

      start_up();
      sweep_after_reset(first_seen);
      load_random_profiles(1, 3);

      // Core reset in mid-traffic, with register transfers under way
      for (int round = 0; round < 2; round++) begin
        auto_meter_low = 0;
        auto_meter_high = METERS;
        auto_percent = 100;
        auto_all(AUTO_RANDOM);
        wait_cycles(150 + random_below(100));
        delay = real'(random_range(5, 60)) + 0.37;
        fork
          core_reset_pulse(delay);
          mixed_transfers(12);
        join
        wait_ready();
        wait_cycles(200);
        wait_idle();
        check_register(ADDR_STATUS);
        check_register(ADDR_PROFILE_DATA0);
        check_register(ADDR_METER_COMMITTED);
        check_profile_copy(1, round);
        load_random_profiles(1, 3);
      end

      // Lane requests and a meter initialize in the first cycle after the reset ends
      meter = 4 * 50 + 1;
      release_cycle = cycle + longint'((5.37 + CORE_RESET_CYCLES * core_period) / core_period);
      plan_first_access(release_cycle);
      fork
        core_reset_pulse(5.37);
        begin
          int released;
          released = core_resets_released;
          wait (core_resets_released > released);
          mgmt_transfer(1, ADDR_METER_COMMITTED, 32'h12345, data, acknowledged, 1);
        end
      join
      write_register(ADDR_METER_PEAK, 32'h23456);
      write_register(ADDR_METER_INIT, meter);
      meter_check(meter);
      expect_register(ADDR_METER_COMMITTED, 32'h12345, "initialize sent right after core reset");
      check_first_access();
      after_reset_traffic();

      // Core reset swept over a meter read and a profile write
      meter = 4 * 60 + 2;
      auto_percent = 50;
      auto_all(AUTO_RANDOM);
      for (int kind = 0; kind < 2; kind++) begin
        measure_transfer(kind, meter, 200, duration);
        $display("%s transfer takes %0.1f ns under traffic", (kind == SWEEP_READ) ? "meter read" : "profile write",
                 duration);
          for (int point = 0; point <= duration + 4.0; point++) begin
          real start;
          start = point;
          if (kind == SWEEP_WRITE) begin
            stage_profile(random_profile());
          end
          fork
            begin
              int raised;
              raised = transfers_raised;
              wait (transfers_raised > raised);
              core_reset_pulse(start + 0.37);
            end
            sweep_transfer(kind, meter, 200, acknowledged);
          join
          if (!acknowledged) begin
            report_error($sformatf("transfer lost across a core reset %0.1f ns after its request", start));
          end
          wait_ready();
          if (kind == SWEEP_READ) begin
            check_register(ADDR_METER_COMMITTED);
            check_register(ADDR_METER_PEAK);
            check_register(ADDR_METER_TIME);
          end else begin
            check_register(ADDR_PROFILE_DATA0);
            check_profile_copy(200, int'(start) % 4);
          end
          auto_all(AUTO_RANDOM);
        end
      end
      after_reset_traffic();

      // The sweep moved on at tick select 0, then a core reset with nothing in flight
      write_register(ADDR_TICK, 0);
      wait_cycles(400);
      core_reset_pulse(0.37);
      wait_ready();
      sweep_after_reset(later_seen);
      foreach (later_seen[position]) begin
        if (later_seen[position] != first_seen[position]) begin
          report_error($sformatf("sweep after a later core reset: read %0d gave 0x%0h, 0x%0h after the first reset",
                                 position, later_seen[position], first_seen[position]));
        end
      end
    endtask

    task test_reset_mgmt();
      real duration;
      real delay;
      bit acknowledged;
      bit [31:0] data;
      bit [31:0] unique_value;
      bit [127:0] old_word;
      bit [127:0] new_word;
      bit [127:0] copy_word[4];
      int meter;
      int abandoned_count;
      int resets_before;
      bit swept;

      start_up();
      load_random_profiles(1, 4);
      wait_cycles(20);

      // Management reset in mid-traffic: the lanes never stall and every result is checked
      spread_steps = 2000;
      spread_generated = -1;
      for (int lane = 0; lane < 4; lane++) begin
        spread_next[lane] = 0;
      end
      stall_cycles = 0;
      count_stalls = 1;
      auto_all(AUTO_SPREAD);
      wait_cycles(100);
      write_register(ADDR_PROFILE_DATA2, 32'h5EED_0001);
      delay = real'(random_range(20, 120)) + 0.37;
      resets_before = mgmt_reset_count;
      fork
        mgmt_reset_pulse(delay);
        begin
          for (int transfer = 0; transfer < 40 && mgmt_reset_count == resets_before; transfer++) begin
            mgmt_transfer(transfer % 2, ADDR_PROFILE_DATA1, 32'(next_random()), data, acknowledged);
          end
        end
      join
      mgmt_transfer(0, ADDR_PROFILE_DATA2, 0, data, acknowledged, 1);
      if (!acknowledged || data !== 32'h5EED_0001) begin
        report_error($sformatf("read in the first cycle after a management reset returned 0x%08h", data));
      end
      mixed_transfers(8);
      while (spread_next[0] < spread_steps) begin
        @(posedge core_clk);
      end
      wait_idle();
      count_stalls = 0;
      figure("mgmt_reset_lane_stall_cycles", real'(stall_cycles));
      if (stall_cycles != 0) begin
        report_error($sformatf("lanes stalled %0d cycles around a management reset", stall_cycles));
      end

      // Management reset swept over a meter read and a profile write, each followed at once by a read
      meter = 4 * 700 + 3;
      auto_meter_low = 0;
      auto_meter_high = 2048;
      auto_percent = 50;
      auto_all(AUTO_RANDOM);
      abandoned_count = 0;
      for (int kind = 0; kind < 2; kind++) begin
        measure_transfer(kind, meter, 210, duration);
        $display("%s transfer takes %0.1f ns under traffic", (kind == SWEEP_READ) ? "meter read" : "profile write",
                 duration);
        for (int point = 0; point <= duration + 4.0; point++) begin
          real start;
          start = point;
          unique_value = 32'(next_random());
          if (kind == SWEEP_WRITE) begin
            new_word = random_profile();
            new_word[95:64] = unique_value;
            old_word = model.profile[210];
            stage_profile(new_word);
          end else begin
            write_register(ADDR_PROFILE_DATA2, unique_value);
          end
          fork
            begin
              int raised;
              raised = transfers_raised;
              wait (transfers_raised > raised);
              mgmt_reset_pulse(start + 0.37);
            end
            sweep_transfer(kind, meter, 210, swept);
          join
          mgmt_transfer(0, ADDR_PROFILE_DATA2, 0, data, acknowledged, 1);
          if (!acknowledged || data !== unique_value) begin
            report_error($sformatf("read right after a management reset %0.1f ns into the transfer: 0x%08h, expected 0x%08h",
                                   start, data, unique_value));
          end
          if (!swept) begin
            abandoned_count++;
          end
          if (kind == SWEEP_WRITE && !model.profile_known[210]) begin
            // The profile write may or may not have happened, but all four copies agree
            for (int copy = 0; copy < 4; copy++) begin
              read_profile_copy(210, copy, copy_word[copy]);
            end
            for (int copy = 0; copy < 4; copy++) begin
              if (copy_word[copy] !== copy_word[0] || (copy_word[copy] !== old_word && copy_word[copy] !== new_word)) begin
                report_error($sformatf("profile copy %0d after a cut-off write is neither the old nor the new profile",
                                       copy));
              end
            end
            model.profile[210] = copy_word[0];
            model.profile_known[210] = 1;
            write_register(ADDR_RANGE_ERROR, 32'h100);
          end
          if (kind == SWEEP_READ) begin
            meter_check(meter);
          end
        end
      end
      figure("mgmt_reset_abandoned_transfers", real'(abandoned_count));
      after_reset_traffic();
    endtask

    task test_reset_both();
      real duration;
      real delay;
      bit acknowledged;
      bit [31:0] data;
      bit [31:0] unique_value;
      bit [127:0] copy_word;
      int meter;
      longint release_cycle;

      start_up();
      load_random_profiles(1, 3);

      // Both resets together in mid-traffic, then lanes and the port in the first cycle after
      auto_meter_low = 0;
      auto_meter_high = METERS;
      auto_percent = 100;
      auto_all(AUTO_RANDOM);
      wait_cycles(200);
      delay = real'(random_range(5, 60)) + 0.37;
      fork
        both_reset_pulse(delay);
        mixed_transfers(12);
      join
      wait (core_rst_n === 1'b1);
      wait_ready();
      auto_all(AUTO_OFF);
      wait_idle();
      release_cycle = cycle + longint'((5.37 + CORE_RESET_CYCLES * core_period) / core_period);
      plan_first_access(release_cycle);
      fork
        both_reset_pulse(5.37);
        begin
          int released;
          released = mgmt_resets_released;
          wait (mgmt_resets_released > released);
          mgmt_transfer(1, ADDR_METER_COMMITTED, 32'h54321, data, acknowledged, 1);
        end
      join
      expect_register(ADDR_METER_COMMITTED, 32'h54321, "write right after both resets");
      check_first_access();
      after_reset_traffic();

      // Both resets swept over a meter read and a profile write
      meter = 4 * 80 + 1;
      auto_percent = 50;
      auto_all(AUTO_RANDOM);
      for (int kind = 0; kind < 2; kind++) begin
        measure_transfer(kind, meter, 220, duration);
        $display("%s transfer takes %0.1f ns under traffic", (kind == SWEEP_READ) ? "meter read" : "profile write",
                 duration);
        for (int point = 0; point <= duration + 4.0; point++) begin
          real start;
          start = point;
          if (kind == SWEEP_WRITE) begin
            stage_profile(random_profile());
          end
          unique_value = 32'(next_random()) & 32'hFFFFF;
          fork
            begin
              int raised;
              raised = transfers_raised;
              wait (transfers_raised > raised);
              both_reset_pulse(start + 0.37);
            end
            sweep_transfer(kind, meter, 220, acknowledged);
          join
          mgmt_transfer(1, ADDR_METER_COMMITTED, unique_value, data, acknowledged, 1);
          if (!acknowledged) begin
            report_error("write right after both resets not acknowledged");
          end
          expect_register(ADDR_METER_COMMITTED, unique_value, "write right after both resets");
          if (kind == SWEEP_WRITE) begin
            for (int copy = 0; copy < 4; copy++) begin
              read_profile_copy(220, copy, copy_word);
              if (copy_word !== '0) begin
                report_error($sformatf("profile copy %0d not zero after both resets", copy));
              end
            end
            model.profile[220] = '0;
            model.profile_known[220] = 1;
          end
          auto_all(AUTO_RANDOM);
        end
      end
      after_reset_traffic();
    endtask

    // Pre-color 3 and the revision

    localparam int CONDEMNED_PROFILE = 10;
    localparam int CONDEMNED_TAG = 110;
    localparam int CONDEMNED_TRAFFIC_TAG = 111;
    localparam int CONDEMNED_WATCH_TAG = 112;
    localparam int COMMITTED_RATE = 4;
    localparam int PEAK_RATE = 8;
    localparam int COMMITTED_BURST = 60000;
    localparam int PEAK_BURST = 100000;

    // State of the meter under test, worked out here from the integer rates of the profiles
    int known_committed;
    int known_peak;
    longint known_last;

    // Green and yellow actions are the opposite of the red ones, so that a wrong color shows in the action bits
    function bit [5:0] condemned_actions(int variant);
      bit red_mark;
      bit red_drop;
      red_mark = variant[0];
      red_drop = variant[1];
      return {red_drop, red_mark, !red_drop, !red_mark, !red_drop, !red_mark};
    endfunction

    // Variant bit 0 is the red mark, bit 1 the red drop and bit 2 color-aware mode
    task load_condemned_profiles();
      for (int variant = 0; variant < 8; variant++) begin
        load_profile(CONDEMNED_PROFILE + variant, build_profile(COMMITTED_RATE, 0, COMMITTED_BURST, PEAK_RATE, 0,
                                                                PEAK_BURST, variant[2], condemned_actions(variant)));
      end
    endtask

    task start_known(int meter, int committed_tokens, int peak_tokens);
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      meter_set(meter, committed_tokens, peak_tokens);
      meter_fetch(meter, committed_read, peak_read, time_read);
      if (committed_read != committed_tokens || peak_read != peak_tokens) begin
        report_error($sformatf("meter %0d initialized to %0d %0d read %0d %0d", meter, committed_tokens, peak_tokens,
                               committed_read, peak_read));
      end
      known_committed = committed_tokens;
      known_peak = peak_tokens;
      known_last = model.unwrap(time_read, model.ticks_at(cycle));
    endtask

    function void refill_known(longint now);
      longint committed_sum;
      longint peak_sum;
      committed_sum = longint'(known_committed) + COMMITTED_RATE * (now - known_last);
      peak_sum = longint'(known_peak) + PEAK_RATE * (now - known_last);
      known_committed = (committed_sum > COMMITTED_BURST) ? COMMITTED_BURST : int'(committed_sum);
      known_peak = (peak_sum > PEAK_BURST) ? PEAK_BURST : int'(peak_sum);
      known_last = now;
    endfunction

    // Compares one kept result with the expected one and debits the known state by its color
    task check_result(int tag, int position, int meter, int length, int color, int expected_color,
                      bit expected_mark, bit expected_drop, string what);
      logic [3:0] seen;
      seen = tag_results[tag][position];
      if (seen !== {expected_drop, expected_mark, 2'(expected_color)}) begin
        report_error($sformatf("%s: meter %0d pre-color %0d length %0d gave color %0d mark %0d drop %0d, expected %0d %0d %0d",
                               what, meter, color, length, seen[1:0], seen[2], seen[3], expected_color,
                               expected_mark, expected_drop));
      end
      refill_known(model.ticks_at(tag_arbitrations[tag][position]));
      if (expected_color == COLOR_GREEN) begin
        known_committed -= length;
      end
      if (expected_color != COLOR_RED) begin
        known_peak -= length;
      end
    endtask

    function int kept_results(int tag);
      return tag_results.exists(tag) ? tag_results[tag].size() : 0;
    endfunction

    task send_expect(int lane, int meter, int number, int length, int color, int expected_color, bit expected_mark,
                     bit expected_drop, string what);
      int position;
      position = kept_results(CONDEMNED_TAG);
      send_one(lane, meter, number, length, color, CONDEMNED_TAG);
      check_result(CONDEMNED_TAG, position, meter, length, color, expected_color, expected_mark, expected_drop, what);
    endtask

    task expect_known(int meter, string what);
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      meter_fetch(meter, committed_read, peak_read, time_read);
      if (committed_read != known_committed || peak_read != known_peak || time_read != known_last[15:0]) begin
        report_error($sformatf("%s: meter %0d read %0d %0d time %0d, expected %0d %0d time %0d", what, meter,
                               committed_read, peak_read, time_read, known_committed, known_peak, known_last[15:0]));
      end
    endtask

    // One profile variant on a meter of its own, on every bank in turn
    task condemned_case(int variant);
      int meter;
      int lane;
      int number;
      bit aware;
      bit red_mark;
      bit red_drop;
      string what;
      meter = 4 * (800 + variant) + variant % 4;
      lane = (variant + 1) % 4;
      number = CONDEMNED_PROFILE + variant;
      aware = variant[2];
      red_mark = variant[0];
      red_drop = variant[1];
      what = $sformatf("%s profile, red mark %0d, red drop %0d", aware ? "color-aware" : "color-blind", red_mark,
                       red_drop);
      start_known(meter, 3000, 5000);

      // Condemned packets that the full buckets would pass, one of them of length 0
      send_expect(lane, meter, number, 2500, 3, COLOR_RED, red_mark, 1, what);
      send_expect(lane, meter, number, 0, 3, COLOR_RED, red_mark, 1, what);
      expect_known(meter, {what, ": refilled and not debited by pre-color 3"});

      // Green only if neither condemned packet took tokens
      send_expect(lane, meter, number, 2800, 0, COLOR_GREEN, !red_mark, !red_drop, what);

      // Pre-colors 2 and 1 as in release 1.2
      send_expect(lane, meter, number, 100, 2, aware ? COLOR_RED : COLOR_GREEN, aware ? red_mark : !red_mark,
                  aware ? red_drop : !red_drop, what);
      send_expect(lane, meter, number, 100, 1, aware ? COLOR_YELLOW : COLOR_GREEN, !red_mark, !red_drop, what);

      // Red by the peak bucket, where only pre-color 3 forces the drop
      send_expect(lane, meter, number, 16000, 0, COLOR_RED, red_mark, red_drop, what);
      send_expect(lane, meter, number, 16000, 3, COLOR_RED, red_mark, 1, what);
      expect_known(meter, {what, ": after pre-colors 0 to 3"});
    endtask

    // Pre-color 3 and 0 alternating on one meter of each bank, granted two cycles apart. The second green packet
    // passes only if the condemned packet before it took nothing.
    task condemned_back_to_back(int bank);
      int meter;
      int number;
      int position;
      longint start;
      string what;
      meter = 4 * (810 + bank) + bank;
      number = CONDEMNED_PROFILE + ((bank % 2 == 0) ? 1 : 5);
      what = $sformatf("back to back in bank %0d", bank);
      start_known(meter, 3000, 5000);
      position = kept_results(CONDEMNED_TAG);
      start = cycle + 4;
      plan_insert(bank, make_request(meter, number, 2000, 3, start, CONDEMNED_TAG));
      plan_insert(bank, make_request(meter, number, 2000, 0, start, CONDEMNED_TAG));
      plan_insert(bank, make_request(meter, number, 800, 3, start, CONDEMNED_TAG));
      plan_insert(bank, make_request(meter, number, 900, 0, start, CONDEMNED_TAG));
      wait_results();
      check_result(CONDEMNED_TAG, position, meter, 2000, 3, COLOR_RED, 1, 1, what);
      check_result(CONDEMNED_TAG, position + 1, meter, 2000, 0, COLOR_GREEN, 0, 1, what);
      check_result(CONDEMNED_TAG, position + 2, meter, 800, 3, COLOR_RED, 1, 1, what);
      check_result(CONDEMNED_TAG, position + 3, meter, 900, 0, COLOR_GREEN, 0, 1, what);
      for (int request = 1; request < 4; request++) begin
        longint distance;
        distance = tag_arbitrations[CONDEMNED_TAG][position + request]
                   - tag_arbitrations[CONDEMNED_TAG][position + request - 1];
        if (distance != 2) begin
          report_error($sformatf("%s: request %0d granted %0d cycles after the one before", what, request, distance));
        end
      end
      expect_known(meter, what);
    endtask

    // Pre-color 3 on a word with two flipped bits, which empties the meter and sets its last time
    task condemned_uncorrectable(int variant, int bank);
      int meter;
      bit [31:0] count;
      bit [62:0] mask;
      string what;
      meter = 4 * (820 + variant) + bank;
      what = $sformatf("uncorrectable word, variant %0d", variant);
      mask = one_bit(random_range(0, 31)) | one_bit(random_range(32, 62));
      read_register(ADDR_ECC_UNCORRECTABLE, count);
      write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
      write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
      write_register(ADDR_ECC_INJECT_ARM, 1);
      meter_set(meter, 4000, 6000);
      send_expect((bank + 2) % 4, meter, CONDEMNED_PROFILE + variant, 1000, 3, COLOR_RED, variant[0], 1, what);
      known_committed = 0;
      known_peak = 0;
      expect_register(ADDR_ECC_UNCORRECTABLE, count + 1, {what, ": counted"});
      expect_register(ADDR_ECC_LAST, {19'd0, 1'b1, 12'(meter)}, {what, ": last error"});
      expect_known(meter, what);
    endtask

    // Pre-color 3 on a word with one flipped bit. The buckets start full, so the model needs no time of the
    // initialize, which a read would only find by taking the error away.
    task condemned_corrected(int variant, int bank);
      int meter;
      bit [31:0] count;
      bit [62:0] mask;
      string what;
      meter = 4 * (830 + variant) + bank;
      what = $sformatf("corrected word, variant %0d", variant);
      mask = one_bit(random_range(0, 62));
      read_register(ADDR_ECC_CORRECTED, count);
      write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
      write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
      write_register(ADDR_ECC_INJECT_ARM, 1);
      meter_set(meter, COMMITTED_BURST, PEAK_BURST);
      known_committed = COMMITTED_BURST;
      known_peak = PEAK_BURST;
      send_expect((bank + 1) % 4, meter, CONDEMNED_PROFILE + variant, 3000, 3, COLOR_RED, variant[0], 1, what);
      expect_register(ADDR_ECC_CORRECTED, count + 1, {what, ": counted"});
      expect_register(ADDR_ECC_LAST, {19'd0, 1'b0, 12'(meter)}, {what, ": last error"});
      expect_known(meter, what);
    endtask

    // Register operations in a bank whose lanes carry only pre-color 3. The crossbar keeps the fields of the last
    // lane in a management slot, so the initializes and reads here go through the bank with pre-color 3.
    task condemned_beside_management(int bank);
      int watched;
      int scratch;
      int number;
      longint start;
      bit [19:0] committed_read;
      bit [19:0] peak_read;
      bit [15:0] time_read;
      int committed_tokens;
      int peak_tokens;
      int position;
      int operations;

      watched = 4 * (840 + bank) + bank;
      start_known(watched, 1000, 2000);
      watch_meter(watched);
      position = kept_results(CONDEMNED_TRAFFIC_TAG);
      start = cycle + 10;
      for (int lane = 0; lane < 4; lane++) begin
        for (int request = 0; request < 600; request++) begin
          number = CONDEMNED_PROFILE + random_below(8);
          if (lane < 2 && request % 4 == 2 * lane) begin
            plan_insert(lane, make_request(watched, number, random_range(64, 1500), 3, start + request,
                                           CONDEMNED_WATCH_TAG));
          end else begin
            plan_insert(lane, make_request(4 * random_range(860, 899) + bank, number, random_range(0, 16383), 3,
                                           start + request, CONDEMNED_TRAFFIC_TAG));
          end
        end
      end
      wait_until_cycle(start + 40);

      operations = 0;
      for (int scratch_number = 0; planned_outstanding > 200; scratch_number++) begin
        scratch = 4 * (850 + scratch_number % 8) + bank;
        committed_tokens = random_range(0, 1048575);
        peak_tokens = random_range(0, 1048575);
        meter_set(scratch, committed_tokens, peak_tokens);
        meter_fetch(scratch, committed_read, peak_read, time_read);
        if (committed_read != committed_tokens || peak_read != peak_tokens) begin
          report_error($sformatf("meter %0d initialized to %0d %0d beside pre-color 3 traffic read %0d %0d", scratch,
                                 committed_tokens, peak_tokens, committed_read, peak_read));
        end
        watched_read(watched);
        operations += 3;
      end
      wait_results();
      wait_cycles(20);
      figure($sformatf("precolor3_management_operations_bank%0d", bank), real'(operations));
      check_watched_reads(watched);

      // The watched meter only refilled, up to its last operation
      refill_known(model.ticks_at(tag_last_arbitration[CONDEMNED_WATCH_TAG]));
      expect_known(watched, $sformatf("meter %0d after pre-color 3 traffic", watched));
      for (int kept = position; kept < tag_results[CONDEMNED_TRAFFIC_TAG].size(); kept++) begin
        if (tag_results[CONDEMNED_TRAFFIC_TAG][kept][3] !== 1'b1 || tag_results[CONDEMNED_TRAFFIC_TAG][kept][1:0] !== 2'd2)
        begin
          report_error($sformatf("pre-color 3 traffic in bank %0d: result %0d was %b", bank, kept - position,
                                 tag_results[CONDEMNED_TRAFFIC_TAG][kept]));
        end
      end
      tag_bytes_passed.delete(CONDEMNED_WATCH_TAG);
      tag_green.delete(CONDEMNED_WATCH_TAG);
      tag_yellow.delete(CONDEMNED_WATCH_TAG);
      tag_red.delete(CONDEMNED_WATCH_TAG);
    endtask

    task test_precolor3();
      bit [31:0] data;
      bit acknowledged;
      longint results_before;

      start_up();
      keep_results = 1;

      // STATUS holds the revision in every state of the core
      expect_register(ADDR_STATUS, 32'h11, "revision once initialized");
      fork
        core_reset_pulse(0.37);
        begin
          #(40.0);
          mgmt_transfer(0, ADDR_STATUS, 0, data, acknowledged);
          if (data !== 32'h10) begin
            report_error($sformatf("STATUS read 0x%08h during core reset, expected 0x00000010", data));
          end
        end
      join
      wait_ready();
      mgmt_idle(4);
      expect_register(ADDR_STATUS, 32'h11, "revision after a core reset");

      // Directed cases on the profile variants
      load_condemned_profiles();
      for (int variant = 0; variant < 8; variant++) begin
        condemned_case(variant);
      end
      for (int bank = 0; bank < 4; bank++) begin
        condemned_back_to_back(bank);
      end
      condemned_uncorrectable(1, 0);
      condemned_uncorrectable(4, 1);
      condemned_uncorrectable(2, 2);
      condemned_uncorrectable(7, 3);
      condemned_corrected(0, 1);
      condemned_corrected(5, 2);
      for (int bank = 0; bank < 4; bank++) begin
        condemned_beside_management(bank);
      end

      // Random traffic with every pre-color on random profiles, checked against the model
      load_random_profiles(1, 6);
      results_before = results_total;
      auto_meter_low = 0;
      auto_meter_high = 2048;
      auto_percent = 100;
      auto_all(AUTO_RANDOM);
      wait_cycles(1500);
      wait_idle();
      figure("precolor3_random_results", real'(results_total - results_before));
      expect_register(ADDR_STATUS, 32'h11, "revision at the end");
    endtask

  endclass

  // Main

  initial begin
    bench_scenarios scenarios;
    int seed;
    real limit_ns;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 1.0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_lane=%d", trace_lane));
    trace_transfers = $test$plusargs("trace_transfers");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= longint'(seed) * 64'h9E3779B97F4A7C15;
    end
    for (int lane = 0; lane < 4; lane++) begin
      presented[lane] = make_request(0, 0, 0, 0, 0, 0);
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
    join_none

    // Watchdog
    limit_ns = (test_name == "tick0") ? 250.0e3 : 120.0e3;
    fork
      begin
        #(limit_ns);
        report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none

    scenarios = new();
    $display("test %s, core clock period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": scenarios.test_workload();
      "throughput": scenarios.test_throughput();
      "management": scenarios.test_management();
      "tick0": scenarios.test_tick_zero();
      "reset_core": scenarios.test_reset_core();
      "reset_mgmt": scenarios.test_reset_mgmt();
      "reset_both": scenarios.test_reset_both();
      "starvation": scenarios.test_starvation();
      "precolor3": scenarios.test_precolor3();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Every accepted request has its result by the end
    wait_cycles(4 * MAX_LATENCY);
    for (int lane = 0; lane < 4; lane++) begin
      if (pending[lane].size() != 0) begin
        report_error($sformatf("lane %0d: %0d accepted requests without a result", lane, pending[lane].size()));
      end
    end
    figure("run_latency_max_cycles", real'(latency_max));
    figure("run_head_wait_max_cycles", real'(largest_head_wait()));
    finish_bench();
  end

endmodule

// Pace of bank 0's sweep against lane traffic that keeps the memory of its next visit busy
module sweep_pace_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_PHASE = 1.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int MGMT_RESET_CYCLES = 16;
  localparam int READY_WITHIN = 1200;
  localparam int RESULT_DELAY = 12;
  localparam int MGMT_TIMEOUT = 500;
  localparam longint SHORT_WATCHDOG_CYCLES = 40000;
  localparam longint WRAP_WATCHDOG_CYCLES = 200000;

  localparam bit [15:0] ADDR_STATUS = 16'h00;
  localparam bit [15:0] ADDR_TICK = 16'h04;
  localparam bit [15:0] ADDR_PROFILE_DATA0 = 16'h10;
  localparam bit [15:0] ADDR_PROFILE_WRITE = 16'h20;
  localparam bit [15:0] ADDR_RANGE_ERROR = 16'h28;
  localparam bit [15:0] ADDR_METER_COMMITTED = 16'h30;
  localparam bit [15:0] ADDR_METER_PEAK = 16'h34;
  localparam bit [15:0] ADDR_METER_TIME = 16'h38;
  localparam bit [15:0] ADDR_METER_INIT = 16'h40;
  localparam bit [15:0] ADDR_METER_READ = 16'h44;
  localparam bit [15:0] ADDR_ECC_CORRECTED = 16'h50;
  localparam bit [15:0] ADDR_ECC_UNCORRECTABLE = 16'h54;
  localparam bit [15:0] ADDR_ECC_LAST = 16'h58;
  localparam bit [15:0] ADDR_ECC_INJECT_LO = 16'h60;
  localparam bit [15:0] ADDR_ECC_INJECT_HI = 16'h64;
  localparam bit [15:0] ADDR_ECC_INJECT_ARM = 16'h68;

  // Profiles: 7 for the load, 1 for the requests after the wrap case's idle time
  localparam int LOAD_PROFILE = 7;
  localparam int IDLE_PROFILE = 1;
  localparam int IDLE_BURST = 8000;
  localparam bit [31:0] RED_DROP = 32'h0200_0000;

  // Sweep of one bank
  localparam int METERS = 1024;
  localparam int MEMORIES = 8;
  localparam int ROWS = 128;
  localparam int VISIT_TICKS = 16;
  localparam int CLAMP_TICKS = 32768;

  // After a read the sweep starts no visit for six cycles, while the read's stages drain
  localparam int READ_STAGES = 6;

  // Pace and forced slots as the interface gives them: at most six visits wait, and the empty slot
  // comes six cycles after 64 cycles without a free memory or six waiting visits, and at least 16
  // cycles after the previous one
  localparam int MOST_WAITING = 6;
  localparam int HUNGER_CYCLES = 64;
  localparam int SLOT_DELAY = 6;
  localparam int SLOT_SPACING = 16;

  // Time calibration on two meters of bank 1, away from the bank under load
  localparam int CALIBRATION_METER = 700;

  // Short case: meters of bank 0 with a one-bit error ahead of the sweep, found by its visits, and
  // the cycles that a visit takes to show in a read of ECC_CORRECTED
  localparam int MARKERS = 8;
  localparam int FIRST_MARKER = 64;
  localparam int MARKER_SPACING = 24;
  localparam int END_MARGIN = 24;
  localparam int POLL_CYCLES = 120;

  // Wrap case: meters 960 to 991 of bank 0 (rows 120 to 123), the wait before the load, the
  // meters whose visit the load starts before, the idle meter that gives the sweep's pace, and the
  // load's length after the sweep has passed meter 991
  localparam int IDLE_FIRST = 960;
  localparam int IDLE_COUNT = 32;
  localparam longint WAIT_CYCLES = 49000;
  localparam int TARGET_FIRST = 850;
  localparam int TARGET_LAST = 950;
  localparam int LEAD_VISITS = 20;
  localparam int PACE_METER = 512;
  localparam longint HOLD_CYCLES = 36768;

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

  always @(posedge core_clk) begin
    edges++;
  end

  // Errors

  int error_count = 0;
  int check_count = 0;

  // Mismatches are listed as found and $error comes once at the end, because the first $error ends
  // a run in Verilator
  function automatic void mismatch(string text);
    error_count++;
    $display("MISMATCH cycle %0d: %s", edges, text);
  endfunction

  function automatic void finish_bench();
    $display("%0d checks", check_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", error_count);
      $error("%0d mismatches in the sweep's pace", error_count);
    end
    $finish;
  endfunction

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] expected);
    check_count++;
    if (seen !== expected) begin
      mismatch($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, expected));
    end
  endfunction

  // Random numbers
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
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

  task automatic expect_register(string what, bit [15:0] address, bit [31:0] expected);
    bit [31:0] data;
    read_register(address, data);
    expect_value(what, data, expected);
  endtask

  task automatic meter_time(int index, output int value);
    bit [31:0] data;
    write_register(ADDR_METER_READ, 32'(index));
    read_register(ADDR_METER_TIME, data);
    value = int'(data[15:0]);
  endtask

  // Rate: 12-bit mantissa and 5-bit two's complement exponent
  function automatic bit [31:0] rate_word(int mantissa, int exponent);
    return {15'd0, 5'(exponent), 12'(mantissa)};
  endfunction

  task automatic write_profile(int number, int mantissa, int exponent, int burst, bit [31:0] actions);
    write_register(ADDR_PROFILE_DATA0, rate_word(mantissa, exponent));
    write_register(ADDR_PROFILE_DATA0 + 16'h4, rate_word(mantissa, exponent));
    write_register(ADDR_PROFILE_DATA0 + 16'h8, 32'(burst));
    write_register(ADDR_PROFILE_DATA0 + 16'hC, actions | 32'(burst));
    write_register(ADDR_PROFILE_WRITE, 32'(number));
    expect_register($sformatf("RANGE_ERROR after profile %0d", number), ADDR_RANGE_ERROR, 32'd0);
  endtask

  // Lane 0 requests

  typedef struct {
    int index;
    int profile;
    int length;
    int color;
    bit load;
    longint accepted;
    longint frame;
    bit [3:0] result;
  } request_t;

  request_t requests[$];
  request_t planned[$];
  int next_result = 0;
  bit lanes_on = 0;
  bit load_on = 0;

  function automatic request_t make_request(int index, int profile, int length, int color, bit load);
    request_t request;
    request.index = index;
    request.profile = profile;
    request.length = length;
    request.color = color;
    request.load = load;
    request.accepted = -1;
    request.frame = -1;
    request.result = '0;
    return request;
  endfunction

  task automatic wait_results(int limit = 2000);
    int waited;
    waited = 0;
    while (planned.size() > 0 || next_result < requests.size()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        mismatch($sformatf("%0d requests without a result", planned.size() + requests.size() - next_result));
        finish_bench();
      end
    end
  endtask

  // Time base
  // With the tick length known, the value of time in one arbitration cycle and the prescaler's
  // phase there give the time of every later cycle.
  int tick_select = 6;
  longint time_frame = 0;
  int time_value = 0;
  int time_phase = 0;

  function automatic int time_at(longint frame);
    return int'((longint'(time_value) + ((frame - time_frame + longint'(time_phase)) >>> tick_select)) & 64'hFFFF);
  endfunction

  // Two requests in consecutive cycles fix the prescaler's phase for a tick of one or two cycles
  task automatic calibrate_time();
    int first;
    int times[2];
    bit found;
    first = requests.size();
    for (int position = 0; position < 2; position++) begin
      planned.push_back(make_request(4 * (CALIBRATION_METER + position) + 1, LOAD_PROFILE, 0, 0, 1'b0));
    end
    wait_results();
    for (int position = 0; position < 2; position++) begin
      meter_time(requests[first + position].index, times[position]);
    end
    time_frame = requests[first].frame;
    time_value = times[0];
    found = 0;
    for (int phase = 0; phase < (1 << tick_select); phase++) begin
      time_phase = phase;
      if (time_at(requests[first + 1].frame) == times[1]) begin
        found = 1;
        break;
      end
    end
    check_count++;
    if (!found || requests[first + 1].frame != time_frame + 1) begin
      mismatch($sformatf("calibration at TICK %0d: times %0d and %0d in cycles %0d and %0d", tick_select, times[0],
                         times[1], time_frame, requests[first + 1].frame));
    end
  endtask

  // First frame after the given one in which the time reaches the tick of a meter's visit
  function automatic longint frame_of_visit(longint after, int meter);
    longint ticks;
    ticks = longint'((VISIT_TICKS * meter - time_at(after)) & (VISIT_TICKS * METERS - 1));
    return after + (ticks << tick_select);
  endfunction

  // Replay of bank 0's sweep
  // Frame f is arbitration cycle f, whose operation reaches B0 four cycles later together with
  // the time of cycle f, so the sweep's view of B0 follows the arbitration cycles one for one. The
  // bench knows a frame once its result is due, 12 cycles on, and replays the sweep up to there.

  typedef struct {
    int pointer;
    int due;
    int stages;
    bit time_bit;
    int hunger;
    bit asked;
  } sweep_t;

  typedef struct {
    longint ticks;
    longint visits;
    longint forced;
    longint free;
    longint idle;
    longint slots;
    int most_due;
  } tally_t;

  bit replay_on = 0;
  longint replay_frame = 0;
  int replay_request = 0;
  sweep_t sweep;
  tally_t tally;
  longint visit_frame[METERS];
  longint slot_expected = -1;
  longint slot_last = -1;
  bit trust_slots = 1;
  int slot_errors = 0;

  // The first few departures from the interface's forced slots are listed, and the load stops
  // counting on that timing
  function automatic void slot_mismatch(string text);
    slot_errors++;
    if (slot_errors <= 4) begin
      mismatch(text);
    end
    if (trust_slots) begin
      trust_slots = 0;
      $display("cycle %0d: the load now aims with the forced slots seen at the pins alone", edges);
    end
  endfunction

  // One frame of the sweep: an operation in B0 on the memory of the next visit starves it. The
  // replay keeps every visit due, however many wait, so its count of waiting visits is the ticks
  // less the visits.
  function automatic void sweep_step(ref sweep_t state, input bit occupied, input int memory, input int now,
                                     output bit tick, output bit read, output bit asks);
    bit pending;
    bit starved;
    tick = now[4] != state.time_bit;
    state.time_bit = now[4];
    pending = state.due != 0 && state.stages == 0;
    read = pending && !(occupied && memory == state.pointer % MEMORIES);
    starved = pending && !read;
    asks = starved && !state.asked && (state.hunger == HUNGER_CYCLES - 1 || state.due >= MOST_WAITING);
    if (read) begin
      state.hunger = 0;
      state.asked = 0;
    end else if (starved) begin
      state.hunger = (state.hunger + 1) % HUNGER_CYCLES;
      state.asked |= asks;
    end
    if (read) begin
      state.pointer = (state.pointer + 1) % METERS;
    end
    if (tick && !read) begin
      state.due++;
    end else if (read && !tick) begin
      state.due--;
    end
    if (read) begin
      state.stages = READ_STAGES;
    end else if (state.stages != 0) begin
      state.stages--;
    end
  endfunction

  // Cycle of the forced slot that the sweep asks for in the given cycle
  function automatic longint slot_cycle(longint asked, longint last);
    if (last >= 0 && last + SLOT_SPACING > asked + SLOT_DELAY) begin
      return last + SLOT_SPACING;
    end
    return asked + SLOT_DELAY;
  endfunction

  function automatic bit bank0_request(int position);
    return requests[position].index % 4 == 0;
  endfunction

  // The sweep starts from an idle bank, with every visit due up to this frame done
  function automatic void start_replay(longint frame);
    replay_frame = frame;
    replay_request = next_result;
    sweep.pointer = (time_at(frame) / VISIT_TICKS) % METERS;
    sweep.due = 0;
    sweep.stages = 0;
    sweep.time_bit = time_at(frame) >> 4;
    sweep.hunger = 0;
    sweep.asked = 0;
    slot_expected = -1;
    slot_last = -1;
    trust_slots = 1;
    slot_errors = 0;
    tally = '{default: 0};
    foreach (visit_frame[meter]) begin
      visit_frame[meter] = -1;
    end
    replay_on = 1;
  endfunction

  // Known frames: a lane 0 result or none. A frame without a grant while a load request waited at
  // the head of the lane is a forced slot, and it must come where the interface gives it.
  function automatic void replay_known(longint known);
    bit occupied;
    bit waiting;
    bit asked;
    bit tick;
    bit read;
    bit asks;
    int memory;
    while (replay_frame < known) begin
      replay_frame++;
      occupied = 0;
      memory = 0;
      if (replay_request < next_result && requests[replay_request].frame == replay_frame) begin
        occupied = bank0_request(replay_request);
        memory = (requests[replay_request].index >> 2) % MEMORIES;
        replay_request++;
      end
      waiting = replay_request < requests.size() && requests[replay_request].load
                && requests[replay_request].accepted <= replay_frame;
      asked = sweep.asked;
      sweep_step(sweep, occupied, memory, time_at(replay_frame), tick, read, asks);
      tally.ticks += tick;

      // Forced slots against the interface
      if (!occupied && waiting) begin
        tally.slots++;
        if (read && !asked) begin
          slot_mismatch($sformatf("replay: forced slot in cycle %0d, with no slot asked for since the last visit",
                                  replay_frame));
        end else if (read && replay_frame != slot_expected) begin
          slot_mismatch($sformatf("replay: forced slot in cycle %0d, the interface gives cycle %0d", replay_frame,
                                  slot_expected));
        end
        slot_last = replay_frame;
      end else if (replay_frame == slot_expected && occupied) begin
        slot_mismatch($sformatf("replay: no forced slot in cycle %0d, where the interface gives it", slot_expected));
      end
      if (read) begin
        slot_expected = -1;
      end
      if (asks) begin
        slot_expected = slot_cycle(replay_frame, slot_last);
      end

      if (read) begin
        tally.visits++;
        visit_frame[(sweep.pointer + METERS - 1) % METERS] = replay_frame;
        if (occupied) begin
          tally.free++;
        end else if (waiting) begin
          tally.forced++;
        end else begin
          tally.idle++;
        end
      end
      if (sweep.due > tally.most_due) begin
        tally.most_due = sweep.due;
      end
    end
  endfunction

  // Load: a request in every frame, each on the memory that the replay gives the sweep's next visit
  // in the frame where the request will be arbitrated. Until the design departs from the interface,
  // the replay counts on the forced slots coming where the interface gives them, and a sweep that
  // keeps to it then never finds a free memory. Afterwards it knows of a forced slot only when the
  // slot's result is missing, 12 cycles on, so the requests of those cycles still aim at the old
  // memory and the sweep gets one free memory after each forced slot.
  int load_row_offset = 64;
  int avoid_row_first = 0;
  int avoid_row_last = -1;
  bit load_row_toggle = 0;

  function automatic int load_meter(int memory, int pointer);
    int row;
    row = (pointer / MEMORIES + load_row_offset + load_row_toggle) % ROWS;
    while (row >= avoid_row_first && row <= avoid_row_last) begin
      row = (row + 8) % ROWS;
    end
    load_row_toggle = !load_row_toggle;
    return MEMORIES * row + memory;
  endfunction

  function automatic int aim_load(longint cycle);
    sweep_t state;
    longint frame;
    longint expected;
    longint last;
    int position;
    bit bubble;
    bit occupied;
    bit tick;
    bit read;
    bit asks;
    int memory;
    state = sweep;
    expected = slot_expected;
    last = slot_last;
    position = next_result;
    frame = replay_frame;
    forever begin
      frame++;
      bubble = trust_slots && frame == expected;
      occupied = 0;
      memory = 0;
      if (!bubble && position < requests.size()) begin
        if (frame > cycle) begin
          return -1;
        end
        if (requests[position].accepted <= frame) begin
          occupied = bank0_request(position);
          memory = (requests[position].index >> 2) % MEMORIES;
          position++;
        end
      end else if (!bubble && frame > cycle) begin
        return load_meter(state.pointer % MEMORIES, state.pointer);
      end
      sweep_step(state, occupied, memory, time_at(frame), tick, read, asks);
      if (bubble) begin
        last = frame;
      end
      if (read) begin
        expected = -1;
      end
      if (asks) begin
        expected = slot_cycle(frame, last);
      end
    end
  endfunction

  // Lane 0 at the falling edge: results, the replay, then the next request
  always @(negedge core_clk) begin
    int meter;
    if (lanes_on && lane_res_valid[0] === 1'b1) begin
      if (next_result >= requests.size()) begin
        mismatch("lane 0 result without a request");
      end else begin
        requests[next_result].frame = edges - RESULT_DELAY;
        requests[next_result].result = {lane_res_color[0], lane_res_mark[0], lane_res_drop[0]};
        if (requests[next_result].load && requests[next_result].result != 4'b0000) begin
          mismatch($sformatf("load request on meter index %0d: color, mark, drop %b, expected green",
                             requests[next_result].index, requests[next_result].result));
        end
        next_result++;
      end
    end else if (lanes_on && lane_res_valid[0] !== 1'b0) begin
      mismatch($sformatf("lane 0 result valid is %b", lane_res_valid[0]));
    end

    if (replay_on) begin
      replay_known(edges - RESULT_DELAY);
    end

    lane_req_valid[0] = 1'b0;
    if (lanes_on && lane_req_ready[0] === 1'b1) begin
      if (planned.size() > 0) begin
        requests.push_back(planned.pop_front());
      end else if (load_on) begin
        meter = aim_load(edges);
        if (meter >= 0) begin
          requests.push_back(make_request(4 * meter, LOAD_PROFILE, 0, 0, 1'b1));
        end
      end
      if (requests.size() > 0 && requests[requests.size() - 1].accepted < 0) begin
        requests[requests.size() - 1].accepted = edges + 1;
        lane_req_valid[0] = 1'b1;
        lane_req_index[0] = 12'(requests[requests.size() - 1].index);
        lane_req_profile[0] = 8'(requests[requests.size() - 1].profile);
        lane_req_length[0] = 14'(requests[requests.size() - 1].length);
        lane_req_color[0] = 2'(requests[requests.size() - 1].color);
      end
    end
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic stop_load();
    load_on = 0;
    wait_results();
  endtask

  // Visits against ticks in the replay
  function automatic void report_replay(string what);
    $display("%s: %0d ticks, %0d visits (%0d in forced slots, %0d on a free memory, %0d in idle cycles)", what,
             tally.ticks, tally.visits, tally.forced, tally.free, tally.idle);
    $display("%s: %0d forced slots, at most %0d visits waiting", what, tally.slots, tally.most_due);
    check_count++;
    if (slot_errors > 4) begin
      mismatch($sformatf("%s: %0d forced slots off the interface's timing in all", what, slot_errors));
    end
    check_count++;
    if (tally.most_due > MOST_WAITING) begin
      mismatch($sformatf("%s: %0d visits waited, more than %0d", what, tally.most_due, MOST_WAITING));
    end
  endfunction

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
    waited = 0;
    while (lane_req_ready[0] !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 16) begin
        mismatch("lane 0 not ready after initialization");
        finish_bench();
      end
    end
    lanes_on = 1;
  endtask

  task automatic set_tick(int value);
    write_register(ADDR_TICK, 32'(value));
    tick_select = value;
    calibrate_time();
  endtask

  // Short case
  // The markers lie ahead of the sweep at the start of the load, and the load runs until the
  // sweep's due visits have passed the last of them. Each marker is counted by the ECC_CORRECTED
  // register when the sweep's visit corrects it, so the register's reads during the load give the
  // visits against the ticks at the pins.
  task automatic pace_case(int tick);
    int markers[MARKERS];
    longint due_frame[MARKERS];
    longint seen_cycle[MARKERS];
    longint start;
    longint end_frame;
    longint limit;
    longint worst;
    bit [31:0] count;
    int spacing;
    int seen;

    spacing = MARKER_SPACING >> tick;
    for (int position = 0; position < MARKERS; position++) begin
      markers[position] = FIRST_MARKER + spacing * position + random_below(4);
      seen_cycle[position] = -1;
    end
    load_row_offset = 48 + random_below(32);

    // Markers at the default tick, while the sweep moves on once in 1,024 cycles
    write_register(ADDR_METER_COMMITTED, '0);
    write_register(ADDR_METER_PEAK, '0);
    write_register(ADDR_ECC_INJECT_LO, 32'h1);
    write_register(ADDR_ECC_INJECT_HI, '0);
    foreach (markers[position]) begin
      write_register(ADDR_ECC_INJECT_ARM, 32'd1);
      write_register(ADDR_METER_INIT, 32'(4 * markers[position]));
    end

    set_tick(tick);
    start = edges;
    start_replay(start - RESULT_DELAY);
    if (sweep.pointer + END_MARGIN > markers[0]) begin
      mismatch($sformatf("sweep at meter %0d at the start, past the first marker %0d", sweep.pointer, markers[0]));
      finish_bench();
    end
    expect_register("ECC_CORRECTED before the load", ADDR_ECC_CORRECTED, 32'd0);
    foreach (markers[position]) begin
      due_frame[position] = frame_of_visit(start, markers[position]);
    end
    end_frame = frame_of_visit(start, markers[MARKERS - 1] + END_MARGIN);
    $display("TICK %0d: load from cycle %0d to %0d, sweep at meter %0d, markers %0d to %0d", tick, edges, end_frame,
             sweep.pointer, markers[0], markers[MARKERS - 1]);

    load_on = 1;
    while (edges < end_frame) begin
      read_register(ADDR_ECC_CORRECTED, count);
      for (int position = 0; position < MARKERS && position < int'(count); position++) begin
        if (seen_cycle[position] < 0) begin
          seen_cycle[position] = edges;
        end
      end
    end
    stop_load();
    report_replay($sformatf("TICK %0d replay", tick));

    // Visits against ticks at the pins
    limit = (longint'(MOST_WAITING * VISIT_TICKS) << tick) + POLL_CYCLES;
    worst = 0;
    seen = 0;
    foreach (markers[position]) begin
      check_count++;
      if (seen_cycle[position] < 0) begin
        mismatch($sformatf("TICK %0d: marker %0d, due in cycle %0d, not visited by the end of the load in cycle %0d",
                           tick, markers[position], due_frame[position], end_frame));
        continue;
      end
      seen++;
      if (seen_cycle[position] - due_frame[position] > worst) begin
        worst = seen_cycle[position] - due_frame[position];
      end
      if (seen_cycle[position] - due_frame[position] > limit) begin
        mismatch($sformatf("TICK %0d: marker %0d due in cycle %0d, counted in cycle %0d, over %0d cycles late", tick,
                           markers[position], due_frame[position], seen_cycle[position], limit));
      end
    end
    $display("TICK %0d: %0d of %0d markers counted during the load, the latest %0d cycles after its due tick", tick,
             seen, MARKERS, worst);
    expect_register($sformatf("TICK %0d, ECC_CORRECTED after the load", tick), ADDR_ECC_CORRECTED, 32'(MARKERS));
    expect_register($sformatf("TICK %0d, ECC_UNCORRECTABLE after the load", tick), ADDR_ECC_UNCORRECTABLE, 32'd0);
    expect_register($sformatf("TICK %0d, ECC_LAST after the load", tick), ADDR_ECC_LAST,
                    32'(4 * markers[MARKERS - 1]));

    // The replay saw the load hold the sweep
    check_count++;
    if (tally.forced == 0 || tally.free > tally.forced + 2) begin
      mismatch($sformatf("TICK %0d: the load left the sweep's memory free too often: %0d forced slots, %0d free", tick,
                         tally.forced, tally.free));
    end
  endtask

  // Wrap case
  // Meters 960 to 991 idle at empty buckets while the load holds the sweep back from them for as
  // long as a meter can wait before its elapsed time wraps, then a request of the full burst on each
  // must be green.
  task automatic wrap_case();
    longint tick_cycle;
    longint idle_cycle;
    longint start;
    longint passed;
    longint frame;
    int pace_time;
    int expected;
    int target;
    int first;
    int greens;
    string colors;

    write_register(ADDR_TICK, 32'd0);
    tick_cycle = edges;
    tick_select = 0;
    calibrate_time();

    write_profile(IDLE_PROFILE, 1, -2, IDLE_BURST, RED_DROP);
    write_profile(LOAD_PROFILE, 1, 0, 1000, '0);
    write_register(ADDR_METER_COMMITTED, '0);
    write_register(ADDR_METER_PEAK, '0);
    for (int meter = IDLE_FIRST; meter < IDLE_FIRST + IDLE_COUNT; meter++) begin
      write_register(ADDR_METER_INIT, 32'(4 * meter));
    end
    idle_cycle = edges;

    // Wait, then start the replay and check its pace against an idle meter's last visit
    wait_cycles(tick_cycle + WAIT_CYCLES - edges);
    start_replay(edges - RESULT_DELAY);
    target = TARGET_FIRST + random_below(TARGET_LAST - TARGET_FIRST - LEAD_VISITS);
    frame = frame_of_visit(edges, target - LEAD_VISITS - 40);
    wait_cycles(frame - edges);
    expected = ((time_at(replay_frame) / VISIT_TICKS - (sweep.pointer - 1 - PACE_METER + METERS) % METERS)
                * VISIT_TICKS + 1 - CLAMP_TICKS) & 16'hFFFF;
    meter_time(4 * PACE_METER, pace_time);
    check_count++;
    if (pace_time != expected) begin
      mismatch($sformatf("meter %0d last visited at time %0d, the replay gives %0d", PACE_METER,
                         (pace_time + CLAMP_TICKS) & 16'hFFFF, (expected + CLAMP_TICKS) & 16'hFFFF));
    end
    frame = frame_of_visit(edges, target - LEAD_VISITS);
    wait_cycles(frame - edges);

    // Load until the sweep has passed meter 991 and for 36,768 cycles more
    avoid_row_first = IDLE_FIRST / MEMORIES;
    avoid_row_last = (IDLE_FIRST + IDLE_COUNT - 1) / MEMORIES;
    load_row_offset = 48 + random_below(32);
    start = edges;
    $display("wrap: load from cycle %0d, sweep at meter %0d, meter %0d due in %0d cycles", start, sweep.pointer, target,
             frame_of_visit(start, target) - start);
    load_on = 1;
    while (visit_frame[IDLE_FIRST + IDLE_COUNT - 1] < start) begin
      wait_cycles(64);
    end
    passed = visit_frame[IDLE_FIRST + IDLE_COUNT - 1];
    $display("wrap: the sweep visited meter %0d in cycle %0d, %0d cycles into the load", IDLE_FIRST + IDLE_COUNT - 1,
             passed, passed - start);
    wait_cycles(passed + HOLD_CYCLES - edges);
    stop_load();
    report_replay("wrap replay");
    $display("wrap: load stopped in cycle %0d, %0d cycles", edges, edges - start);

    // One request of the full burst on each idle meter
    first = requests.size();
    for (int meter = IDLE_FIRST; meter < IDLE_FIRST + IDLE_COUNT; meter++) begin
      planned.push_back(make_request(4 * meter, IDLE_PROFILE, IDLE_BURST, 0, 1'b0));
    end
    wait_results();
    greens = 0;
    colors = "";
    for (int position = first; position < requests.size(); position++) begin
      check_count++;
      colors = {colors, $sformatf(" %0d:%0d", requests[position].index, requests[position].result[3:2])};
      if (requests[position].result == 4'b0000) begin
        greens++;
      end else begin
        mismatch($sformatf("meter index %0d idle since cycle %0d: color %0d mark %0d drop %0d, expected green",
                           requests[position].index, idle_cycle, requests[position].result[3:2],
                           requests[position].result[1], requests[position].result[0]));
      end
    end
    $display("wrap: %0d of %0d green after %0d idle cycles; index:color%s", greens, IDLE_COUNT, edges - idle_cycle,
             colors);
  endtask

  // Main

  initial begin
    int seed;
    int tick;
    string which;
    longint watchdog;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 1.0;
      end
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= longint'(seed) * 64'hD1B54A32D192ED03;
    end
    if (!$value$plusargs("case=%s", which)) begin
      which = "pace";
    end
    if (!$value$plusargs("tick=%d", tick)) begin
      tick = 0;
    end
    watchdog = (which == "wrap") ? WRAP_WATCHDOG_CYCLES : SHORT_WATCHDOG_CYCLES;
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
        #(watchdog * core_period);
        mismatch($sformatf("watchdog: still running after %0d cycles", watchdog));
        finish_bench();
      end
    join_none
    $display("core clock period %0.3f ns, case %s", core_period, which);

    start_up();
    if (which == "wrap") begin
      wrap_case();
    end else if (which == "pace" && (tick == 0 || tick == 1)) begin
      write_profile(LOAD_PROFILE, 1, 0, 1000, '0);
      pace_case(tick);
    end else begin
      mismatch($sformatf("unknown case %s with tick %0d", which, tick));
    end
    finish_bench();
  end

endmodule

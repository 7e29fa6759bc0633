// Injected single-bit and double-bit meter errors in every bank, seen through meter reads and lane requests
module ecc_double_error_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_PHASE = 1.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int MGMT_RESET_CYCLES = 16;
  localparam int READY_WITHIN = 1200;
  localparam int RESULT_WITHIN = 32;
  localparam int MGMT_TIMEOUT = 500;
  localparam real WATCHDOG_NS = 60.0e3;

  localparam bit [15:0] ADDR_STATUS = 16'h00;
  localparam bit [15:0] ADDR_TICK = 16'h04;
  localparam bit [15:0] ADDR_TIME = 16'h08;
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

  // Profile 1 refills both buckets by 32 bytes a tick up to full 20-bit bursts and has only the
  // red actions, so a request of length 0 is green without actions on a good word and red with
  // mark and drop on an uncorrectable one
  localparam int PROFILE = 1;
  localparam int RATE = 32;
  localparam bit [31:0] BURST = 32'h000F_FFFF;
  localparam bit [31:0] RED_ACTIONS = 32'h0300_0000;

  // Codeword bits of the injected errors. Every double-bit pair gives the syndrome 0x0A, and the
  // single bit is data bit 24 (column 0x4A).
  localparam int SINGLE_BIT = 24;
  localparam int DOUBLE_BITS[4][2] = '{'{57, 59}, '{0, 2}, '{24, 62}, '{21, 41}};
  localparam bit [6:0] DOUBLE_SYNDROME = 7'h0A;

  // Ticks of 16 cycles. The sweep then moves on one meter every 256 cycles, so in a run of under
  // 20,000 cycles it stays far below meters 600 to 603 of each bank and never finds an injected
  // error before the read does.
  localparam int TICK = 4;
  localparam int FIRST_METER = 600;

  // Nonzero buckets with bit 4 of the peak bucket set and clear in turn
  localparam bit [19:0] COMMITTED[4] = '{20'h5A5C3, 20'h0F0F1, 20'h3C3C7, 20'hA5A59};
  localparam bit [19:0] PEAK[4] = '{20'hC3A5E, 20'h12345, 20'h7E817, 20'hF0E0D};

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

  // Errors

  int error_count = 0;
  int check_count = 0;

  // Mismatches are listed as found and $error comes once at the end, because the first $error ends
  // a run in Verilator
  function automatic void mismatch(string text);
    error_count++;
    $display("MISMATCH at %0t: %s", $time, text);
  endfunction

  function automatic void finish_bench();
    $display("%0d checks", check_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in the error handling", error_count);
    end
    $finish;
  endfunction

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] expected);
    check_count++;
    if (seen !== expected) begin
      mismatch($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, expected));
    end
  endfunction

  function automatic void expect_between(string what, logic [31:0] seen, int low, int high);
    check_count++;
    if ($isunknown(seen) || int'(seen) < low || int'(seen) > high) begin
      mismatch($sformatf("%s: %0d, expected %0d to %0d", what, seen, low, high));
    end
  endfunction

  // A good meter gains RATE bytes for each tick from its initialize to the request, and the
  // initialize's now is only known to lie within the times around its transfer
  function automatic void expect_refill(string what, logic [31:0] seen, bit [19:0] start, int now, int init_earliest,
                                        int init_latest);
    int gained;
    check_count++;
    gained = int'(seen) - int'(start);
    if ($isunknown(seen) || gained % RATE != 0 || gained < RATE * (now - init_latest)
        || gained > RATE * (now - init_earliest)) begin
      mismatch($sformatf("%s: 0x%0h, expected 0x%0h plus %0d for each tick since %0d to %0d", what, seen, start, RATE,
                         init_earliest, init_latest));
    end
  endfunction

  // SEC-DED columns: every weight-3 value and then every weight-5 value of seven bits, each in
  // increasing order, for the data bits, and one bit each for the check bits
  function automatic bit [6:0] column(int position);
    int found;
    if (position >= 56) begin
      return 7'(1 << (position - 56));
    end
    found = 0;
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

  // Register port

  task automatic register_transfer(bit write, bit [15:0] address, bit [31:0] data, output logic [31:0] read_data);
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
    logic [31:0] ignored;
    register_transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register(bit [15:0] address, output logic [31:0] data);
    register_transfer(1'b0, address, '0, data);
  endtask

  task automatic read_time(output int value);
    logic [31:0] data;
    read_register(ADDR_TIME, data);
    value = int'(data[15:0]);
  endtask

  task automatic expect_register(string what, bit [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    expect_value(what, data, expected);
  endtask

  task automatic clear_counters();
    write_register(ADDR_ECC_CORRECTED, '0);
    write_register(ADDR_ECC_UNCORRECTABLE, '0);
  endtask

  task automatic expect_counters(string what, int corrected, int uncorrectable);
    expect_register({what, ", ECC_CORRECTED"}, ADDR_ECC_CORRECTED, 32'(corrected));
    expect_register({what, ", ECC_UNCORRECTABLE"}, ADDR_ECC_UNCORRECTABLE, 32'(uncorrectable));
  endtask

  // Meter initialize with an armed mask. Returns the time before and after the transfer, and the
  // time is then moved on by two ticks so that a later now differs from the initialize's.
  task automatic inject_meter(int index, bit [19:0] committed, bit [19:0] peak, bit [62:0] mask,
                              output int earliest, output int latest);
    string what;
    int moved;
    what = $sformatf("meter 0x%03h", index);
    write_register(ADDR_METER_COMMITTED, 32'(committed));
    write_register(ADDR_METER_PEAK, 32'(peak));
    write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
    write_register(ADDR_ECC_INJECT_HI, 32'(mask[62:32]));
    expect_register({what, ", ECC_INJECT_LO"}, ADDR_ECC_INJECT_LO, mask[31:0]);
    expect_register({what, ", ECC_INJECT_HI"}, ADDR_ECC_INJECT_HI, 32'(mask[62:32]));
    write_register(ADDR_ECC_INJECT_ARM, 32'd1);
    expect_register({what, ", ECC_INJECT_ARM before the initialize"}, ADDR_ECC_INJECT_ARM, 32'd1);
    read_time(earliest);
    write_register(ADDR_METER_INIT, 32'(index));
    read_time(latest);
    expect_register({what, ", ECC_INJECT_ARM after the initialize"}, ADDR_ECC_INJECT_ARM, 32'd0);
    expect_counters({what, " after the initialize"}, 0, 0);
    do begin
      read_time(moved);
    end while (moved < latest + 2);
  endtask

  // Meter read; the read's own now lies between the times before and after it
  task automatic read_meter(int index, output logic [31:0] committed, output logic [31:0] peak,
                            output logic [31:0] last, output int earliest, output int latest);
    read_time(earliest);
    write_register(ADDR_METER_READ, 32'(index));
    read_time(latest);
    read_register(ADDR_METER_COMMITTED, committed);
    read_register(ADDR_METER_PEAK, peak);
    read_register(ADDR_METER_TIME, last);
  endtask

  // One lane request of length 0, pre-color green, and its result. Ready and the result are
  // sampled at the falling edge, away from the registers that drive them.
  task automatic lane_request(int lane, int index, output logic [1:0] color, output logic mark,
                              output logic drop, output int earliest, output int latest);
    int waited;
    read_time(earliest);
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > RESULT_WITHIN) begin
        mismatch($sformatf("lane %0d not ready for meter 0x%03h", lane, index));
        finish_bench();
      end
    end while (lane_req_ready[lane] !== 1'b1);
    lane_req_valid[lane] = 1'b1;
    lane_req_index[lane] = 12'(index);
    lane_req_profile[lane] = 8'(PROFILE);
    lane_req_length[lane] = '0;
    lane_req_color[lane] = 2'd0;
    @(negedge core_clk);
    lane_req_valid[lane] = 1'b0;
    waited = 0;
    while (lane_res_valid[lane] !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > RESULT_WITHIN) begin
        mismatch($sformatf("lane %0d: no result for meter 0x%03h", lane, index));
        finish_bench();
      end
    end
    color = lane_res_color[lane];
    mark = lane_res_mark[lane];
    drop = lane_res_drop[lane];
    read_time(latest);
  endtask

  // Cases

  // One flipped bit is corrected: the read returns the written state, counts one corrected error
  // and writes the word back correct, so a second read finds no error. A lane request on a second
  // such meter is green, counts one corrected error too and refills the corrected buckets.
  task automatic single_bit_case(int bank);
    int index;
    int lane_index;
    int init_earliest;
    int init_latest;
    int earliest;
    int latest;
    int lane_earliest;
    int lane_latest;
    logic [31:0] committed;
    logic [31:0] peak;
    logic [31:0] last;
    logic [1:0] color;
    logic mark;
    logic drop;
    string what;
    bit [62:0] mask;
    mask = 63'(1) << SINGLE_BIT;
    index = (FIRST_METER << 2) | bank;
    lane_index = ((FIRST_METER + 1) << 2) | bank;
    what = $sformatf("bank %0d, bit %0d, meter 0x%03h", bank, SINGLE_BIT, index);
    clear_counters();
    inject_meter(index, COMMITTED[bank], PEAK[bank], mask, init_earliest, init_latest);

    read_meter(index, committed, peak, last, earliest, latest);
    expect_value({what, ", METER_COMMITTED"}, committed, 32'(COMMITTED[bank]));
    expect_value({what, ", METER_PEAK"}, peak, 32'(PEAK[bank]));
    expect_between({what, ", METER_TIME"}, last, init_earliest, init_latest);
    expect_counters({what, " after the read"}, 1, 0);
    expect_register({what, ", ECC_LAST"}, ADDR_ECC_LAST, 32'(index));

    read_meter(index, committed, peak, last, earliest, latest);
    expect_value({what, ", METER_COMMITTED again"}, committed, 32'(COMMITTED[bank]));
    expect_value({what, ", METER_PEAK again"}, peak, 32'(PEAK[bank]));
    expect_between({what, ", METER_TIME again"}, last, init_earliest, init_latest);
    expect_counters({what, " after the second read"}, 1, 0);

    what = $sformatf("bank %0d, bit %0d, lane %0d on meter 0x%03h", bank, SINGLE_BIT, bank, lane_index);
    clear_counters();
    inject_meter(lane_index, COMMITTED[bank], PEAK[bank], mask, init_earliest, init_latest);
    lane_request(bank, lane_index, color, mark, drop, lane_earliest, lane_latest);
    expect_value({what, ", color, mark, drop"}, 32'({color, mark, drop}), 32'b0000);
    expect_counters({what, " after the request"}, 1, 0);
    expect_register({what, ", ECC_LAST"}, ADDR_ECC_LAST, 32'(lane_index));
    read_meter(lane_index, committed, peak, last, earliest, latest);
    expect_between({what, ", METER_TIME"}, last, lane_earliest, lane_latest);
    expect_refill({what, ", METER_COMMITTED"}, committed, COMMITTED[bank], int'(last), init_earliest, init_latest);
    expect_refill({what, ", METER_PEAK"}, peak, PEAK[bank], int'(last), init_earliest, init_latest);
    expect_value({what, ", peak gain against committed gain"}, peak - PEAK[bank], committed - COMMITTED[bank]);
    expect_counters({what, " after the read"}, 1, 0);
  endtask

  // Two flipped bits are uncorrectable: the read returns 0, 0 and its own now, counts one
  // uncorrectable error and leaves the meter so, and a lane request on a second such meter is red
  // with the red actions and leaves the meter empty with its now.
  task automatic double_bit_case(int bank);
    int index;
    int lane_index;
    int init_earliest;
    int init_latest;
    int earliest;
    int latest;
    int lane_earliest;
    int lane_latest;
    int read_now;
    logic [31:0] committed;
    logic [31:0] peak;
    logic [31:0] last;
    logic [1:0] color;
    logic mark;
    logic drop;
    string what;
    bit [62:0] mask;
    mask = (63'(1) << DOUBLE_BITS[bank][0]) | (63'(1) << DOUBLE_BITS[bank][1]);
    index = ((FIRST_METER + 2) << 2) | bank;
    lane_index = ((FIRST_METER + 3) << 2) | bank;
    what = $sformatf("bank %0d, bits %0d and %0d, meter 0x%03h", bank, DOUBLE_BITS[bank][0],
                     DOUBLE_BITS[bank][1], index);
    clear_counters();
    inject_meter(index, COMMITTED[bank], PEAK[bank], mask, init_earliest, init_latest);

    read_meter(index, committed, peak, last, earliest, latest);
    expect_value({what, ", METER_COMMITTED"}, committed, 32'd0);
    expect_value({what, ", METER_PEAK"}, peak, 32'd0);
    expect_between({what, ", METER_TIME"}, last, earliest, latest);
    expect_counters({what, " after the read"}, 0, 1);
    expect_register({what, ", ECC_LAST"}, ADDR_ECC_LAST, 32'h1000 | 32'(index));
    read_now = int'(last);

    read_meter(index, committed, peak, last, earliest, latest);
    expect_value({what, ", METER_COMMITTED again"}, committed, 32'd0);
    expect_value({what, ", METER_PEAK again"}, peak, 32'd0);
    expect_value({what, ", METER_TIME again"}, last, 32'(read_now));
    expect_counters({what, " after the second read"}, 0, 1);

    what = $sformatf("bank %0d, bits %0d and %0d, lane %0d on meter 0x%03h", bank, DOUBLE_BITS[bank][0],
                     DOUBLE_BITS[bank][1], bank, lane_index);
    clear_counters();
    inject_meter(lane_index, COMMITTED[bank], PEAK[bank], mask, init_earliest, init_latest);
    lane_request(bank, lane_index, color, mark, drop, lane_earliest, lane_latest);
    expect_value({what, ", color, mark, drop"}, 32'({color, mark, drop}), 32'b1011);
    expect_counters({what, " after the request"}, 0, 1);
    expect_register({what, ", ECC_LAST"}, ADDR_ECC_LAST, 32'h1000 | 32'(lane_index));
    read_meter(lane_index, committed, peak, last, earliest, latest);
    expect_value({what, ", METER_COMMITTED"}, committed, 32'd0);
    expect_value({what, ", METER_PEAK"}, peak, 32'd0);
    expect_between({what, ", METER_TIME"}, last, lane_earliest, lane_latest);
    expect_counters({what, " after the read"}, 0, 1);
  endtask

  // Start-up

  // Software polls STATUS for the end of initialization, whose copy in the port lags the lanes' ready
  task automatic start_up();
    logic [31:0] status;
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
    if (status[7:4] !== 4'd1) begin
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
  endtask

  task automatic write_profile();
    write_register(ADDR_PROFILE_DATA0, 32'(RATE));
    write_register(ADDR_PROFILE_DATA0 + 16'h4, 32'(RATE));
    write_register(ADDR_PROFILE_DATA0 + 16'h8, BURST);
    write_register(ADDR_PROFILE_DATA0 + 16'hC, RED_ACTIONS | BURST);
    write_register(ADDR_PROFILE_WRITE, 32'(PROFILE));
    expect_register("RANGE_ERROR after the profile write", ADDR_RANGE_ERROR, 32'd0);
  endtask

  // The pairs are checked against the code here, so that a wrong table fails the run
  function automatic void check_pairs();
    if (column(SINGLE_BIT) != 7'h4A) begin
      mismatch($sformatf("bit %0d has column 0x%02h, expected 0x4A", SINGLE_BIT, column(SINGLE_BIT)));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if ((column(DOUBLE_BITS[bank][0]) ^ column(DOUBLE_BITS[bank][1])) != DOUBLE_SYNDROME) begin
        mismatch($sformatf("bits %0d and %0d give syndrome 0x%02h", DOUBLE_BITS[bank][0], DOUBLE_BITS[bank][1],
                           column(DOUBLE_BITS[bank][0]) ^ column(DOUBLE_BITS[bank][1])));
      end
    end
  endfunction

  // Main

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 1.0;
      end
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

    check_pairs();
    start_up();
    write_register(ADDR_TICK, 32'(TICK));
    write_profile();
    for (int bank = 0; bank < 4; bank++) begin
      single_bit_case(bank);
      double_bit_case(bank);
      $display("bank %0d: single-bit and double-bit cases done, %0d mismatches so far", bank, error_count);
    end
    finish_bench();
  end

endmodule

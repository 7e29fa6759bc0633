// Reference model of the policer's meters, profiles and registers
package policer_model_pkg;

  localparam int METERS = 4096;
  localparam int PROFILES = 256;
  localparam int CLAMP_TICKS = 32768;
  localparam int RESULT_LATENCY = 12;
  localparam int QUEUE_DEPTH = 16;
  localparam int MAX_LATENCY = 16;
  localparam int MAX_HEAD_WAIT = 8;
  localparam int READY_WITHIN = 1200;

  // Register addresses
  localparam bit [15:0] ADDR_STATUS = 16'h00;
  localparam bit [15:0] ADDR_TICK = 16'h04;
  localparam bit [15:0] ADDR_TIME = 16'h08;
  localparam bit [15:0] ADDR_PROFILE_DATA0 = 16'h10;
  localparam bit [15:0] ADDR_PROFILE_DATA1 = 16'h14;
  localparam bit [15:0] ADDR_PROFILE_DATA2 = 16'h18;
  localparam bit [15:0] ADDR_PROFILE_DATA3 = 16'h1C;
  localparam bit [15:0] ADDR_PROFILE_WRITE = 16'h20;
  localparam bit [15:0] ADDR_PROFILE_READ = 16'h24;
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

  localparam int COLOR_GREEN = 0;
  localparam int COLOR_YELLOW = 1;
  localparam int COLOR_RED = 2;

  // Revision in STATUS[7:4], and the pre-color of a packet condemned upstream
  localparam bit [3:0] REVISION = 4'd1;
  localparam int PRE_COLOR_CONDEMNED = 3;

  typedef struct {
    int unsigned committed_mantissa;
    int committed_exponent;
    int unsigned peak_mantissa;
    int peak_exponent;
    int unsigned committed_burst;
    int unsigned peak_burst;
    bit color_aware;
    bit [5:0] actions;
  } profile_fields_t;

  typedef struct {
    bit predictable;
    int color;
    bit mark;
    bit drop;
  } lane_result_t;

  typedef struct {
    longint cycle;
    int unsigned committed;
    int unsigned peak;
    longint last;
  } meter_state_t;

  // Profile words
  function automatic int signed_exponent(bit [4:0] field);
    return field[4] ? int'(field) - 32 : int'(field);
  endfunction

  function automatic profile_fields_t decode_profile(bit [127:0] word);
    profile_fields_t fields;
    fields.committed_mantissa = word[11:0];
    fields.committed_exponent = signed_exponent(word[16:12]);
    fields.peak_mantissa = word[43:32];
    fields.peak_exponent = signed_exponent(word[48:44]);
    fields.committed_burst = word[83:64];
    fields.color_aware = word[84];
    fields.peak_burst = word[115:96];
    fields.actions = word[121:116];
    return fields;
  endfunction

  function automatic bit [127:0] encode_profile(profile_fields_t fields);
    bit [127:0] word;
    word = '0;
    word[11:0] = fields.committed_mantissa[11:0];
    word[16:12] = fields.committed_exponent[4:0];
    word[43:32] = fields.peak_mantissa[11:0];
    word[48:44] = fields.peak_exponent[4:0];
    word[83:64] = fields.committed_burst[19:0];
    word[84] = fields.color_aware;
    word[115:96] = fields.peak_burst[19:0];
    word[121:116] = fields.actions;
    return word;
  endfunction

  function automatic bit bucket_in_rule(int unsigned mantissa, int exponent, int unsigned burst);
    if (exponent < -15) begin
      return 0;
    end
    return (longint'(mantissa) << (exponent + 15)) >= longint'(burst);
  endfunction

  function automatic bit profile_in_rule(bit [127:0] word);
    profile_fields_t fields;
    fields = decode_profile(word);
    return bucket_in_rule(fields.committed_mantissa, fields.committed_exponent, fields.committed_burst)
        && bucket_in_rule(fields.peak_mantissa, fields.peak_exponent, fields.peak_burst);
  endfunction

  // Refill of one bucket
  function automatic longint refill(int unsigned mantissa, int exponent, longint elapsed, longint last);
    longint residue;
    int fraction_bits;
    if (exponent >= 0) begin
      return (longint'(mantissa) * elapsed) << exponent;
    end
    if (exponent == -16) begin
      return 0;
    end
    fraction_bits = -exponent;
    residue = (longint'(mantissa) * (last & 64'hFFFF)) & ((64'd1 << fraction_bits) - 1);
    return (longint'(mantissa) * elapsed + residue) >> fraction_bits;
  endfunction

  function automatic int unsigned bucket_after_refill(int unsigned tokens, int unsigned burst, longint add);
    longint sum;
    sum = longint'(tokens) + add;
    return (sum >= longint'(burst)) ? burst : int'(sum);
  endfunction

  function automatic int count_ones(bit [62:0] mask);
    int ones;
    ones = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      ones += mask[bit_index];
    end
    return ones;
  endfunction

  class policer_model;

    // Profiles, one table for all four copies
    bit [127:0] profile[PROFILES];
    bit profile_known[PROFILES];

    // Meters; last is in absolute ticks, last_cycle is the arbitration cycle of the last lane operation
    int unsigned committed[METERS];
    int unsigned peak[METERS];
    longint last[METERS];
    bit last_known[METERS];
    bit meter_known[METERS];
    longint last_cycle[METERS];
    longint pending_cycle[METERS];
    longint lane_cycle[METERS];
    bit [62:0] inject[METERS];
    bit watched[METERS];
    meter_state_t history[int][$];

    // Time, as absolute ticks from the first ready cycle after reset
    bit time_valid;
    longint base_cycle;
    longint base_ticks;
    int tick_select;
    bit tick_known;
    longint ticks_floor;

    // Registers
    bit [31:0] staging[4];
    bit staging_known[4];
    bit range_flag;
    bit range_flag_known;
    bit [7:0] range_number;
    bit range_number_known;
    bit [19:0] meter_committed;
    bit [19:0] meter_peak;
    bit [15:0] meter_time;
    bit meter_committed_known;
    bit meter_peak_known;
    bit meter_time_known;
    int read_meter;
    int unsigned ecc_corrected;
    int unsigned ecc_uncorrectable;
    bit [12:0] ecc_last;
    bit ecc_known;
    bit [31:0] inject_low;
    bit [30:0] inject_high;
    bit inject_armed;
    bit inject_known;
    bit init_done;

    function new();
      reset();
    endfunction

    // Core reset: every register, profile and meter back to its reset state
    function void reset();
      for (int number = 0; number < PROFILES; number++) begin
        profile[number] = '0;
        profile_known[number] = 1;
      end
      for (int meter = 0; meter < METERS; meter++) begin
        committed[meter] = 0;
        peak[meter] = 0;
        last[meter] = 0;
        last_known[meter] = 1;
        meter_known[meter] = 1;
        last_cycle[meter] = -1000;
        pending_cycle[meter] = -1;
        lane_cycle[meter] = -1000;
        inject[meter] = '0;
      end
      history.delete();
      time_valid = 0;
      base_cycle = 0;
      base_ticks = 0;
      tick_select = 6;
      tick_known = 1;
      ticks_floor = 0;
      for (int word = 0; word < 4; word++) begin
        staging[word] = '0;
        staging_known[word] = 1;
      end
      range_flag = 0;
      range_flag_known = 1;
      range_number = '0;
      range_number_known = 1;
      meter_committed = '0;
      meter_peak = '0;
      meter_time = '0;
      meter_committed_known = 1;
      meter_peak_known = 1;
      meter_time_known = 1;
      read_meter = -1;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      ecc_last = '0;
      ecc_known = 1;
      inject_low = '0;
      inject_high = '0;
      inject_armed = 0;
      inject_known = 1;
      init_done = 0;
    endfunction

    // Time
    function void start_time(longint first_ready_cycle);
      time_valid = 1;
      base_cycle = first_ready_cycle;
      base_ticks = 0;
      ticks_floor = 0;
      init_done = 1;
    endfunction

    function longint ticks_at(longint cycle);
      return base_ticks + ((cycle - base_cycle) >> tick_select);
    endfunction

    function void lose_time(longint cycle);
      if (time_valid) begin
        ticks_floor = ticks_at(cycle);
      end
      time_valid = 0;
    endfunction

    // With k = 0 a known time in one cycle gives the time in every later cycle
    function void recover_time(longint cycle, bit [15:0] value);
      longint ticks;
      ticks = ticks_floor + longint'(16'(value - ticks_floor[15:0]));
      base_cycle = cycle;
      base_ticks = ticks;
      time_valid = (tick_select == 0);
    endfunction

    function longint unwrap(bit [15:0] value, longint near_ticks);
      return near_ticks - longint'(16'(near_ticks[15:0] - value));
    endfunction

    function void record(int meter, longint cycle);
      meter_state_t state;
      if (!watched[meter]) begin
        return;
      end
      state.cycle = cycle;
      state.committed = committed[meter];
      state.peak = peak[meter];
      state.last = last_known[meter] ? last[meter] : -1;
      history[meter].push_back(state);
    endfunction

    function void count_error(int meter, bit uncorrectable);
      if (uncorrectable) begin
        if (ecc_uncorrectable < 16'hFFFF) begin
          ecc_uncorrectable++;
        end
      end else begin
        if (ecc_corrected < 16'hFFFF) begin
          ecc_corrected++;
        end
      end
      ecc_last = {uncorrectable, meter[11:0]};
    endfunction

    // One lane operation arbitrated in the given cycle
    function lane_result_t lane_operation(int meter, int number, int length, int pre_color, longint cycle,
                                          output string problem);
      lane_result_t result;
      profile_fields_t fields;
      longint now;
      longint elapsed;
      longint committed_add;
      longint peak_add;
      bit committed_fixed;
      bit peak_fixed;
      int unsigned committed_tokens;
      int unsigned peak_tokens;
      int errors;
      bit condemned;

      problem = "";
      result.predictable = 1;
      result.color = COLOR_RED;
      result.mark = 0;
      result.drop = 0;
      if (cycle - lane_cycle[meter] < 2) begin
        problem = $sformatf("meter %0d granted in cycles %0d and %0d", meter, lane_cycle[meter], cycle);
      end
      lane_cycle[meter] = cycle;
      if (!profile_known[number] || !meter_known[meter]) begin
        result.predictable = 0;
        meter_known[meter] = 0;
        return result;
      end
      fields = decode_profile(profile[number]);
      now = time_valid ? ticks_at(cycle) : 0;
      condemned = (pre_color == PRE_COLOR_CONDEMNED);

      // Stored word errors
      errors = count_ones(inject[meter]);
      inject[meter] = '0;
      if (errors >= 2) begin
        count_error(meter, 1);
        committed[meter] = 0;
        peak[meter] = 0;
        last[meter] = now;
        last_known[meter] = time_valid;
        last_cycle[meter] = cycle;
        pending_cycle[meter] = time_valid ? -1 : cycle;
        result.color = COLOR_RED;
        result.mark = fields.actions[4];
        result.drop = fields.actions[5] || condemned;
        record(meter, cycle);
        return result;
      end
      if (errors == 1) begin
        count_error(meter, 0);
      end

      // Refill
      committed_tokens = committed[meter];
      peak_tokens = peak[meter];
      committed_fixed = (committed_tokens >= fields.committed_burst) || (fields.committed_mantissa == 0)
                     || (fields.committed_exponent == -16);
      peak_fixed = (peak_tokens >= fields.peak_burst) || (fields.peak_mantissa == 0) || (fields.peak_exponent == -16);
      if (time_valid && last_known[meter]) begin
        elapsed = now - last[meter];
        if (elapsed > CLAMP_TICKS) begin
          elapsed = CLAMP_TICKS;
        end
        committed_add = refill(fields.committed_mantissa, fields.committed_exponent, elapsed, last[meter]);
        peak_add = refill(fields.peak_mantissa, fields.peak_exponent, elapsed, last[meter]);
      end else if (committed_fixed && peak_fixed) begin
        committed_add = 0;
        peak_add = 0;
      end else begin
        result.predictable = 0;
        meter_known[meter] = 0;
        return result;
      end
      committed_tokens = bucket_after_refill(committed_tokens, fields.committed_burst, committed_add);
      peak_tokens = bucket_after_refill(peak_tokens, fields.peak_burst, peak_add);

      // Marking. A condemned packet is red in both modes and debits nothing.
      if (condemned || (fields.color_aware && pre_color >= 2) || peak_tokens < length) begin
        result.color = COLOR_RED;
      end else if ((fields.color_aware && pre_color == 1) || committed_tokens < length) begin
        result.color = COLOR_YELLOW;
        peak_tokens -= length;
      end else begin
        result.color = COLOR_GREEN;
        committed_tokens -= length;
        peak_tokens -= length;
      end
      result.mark = fields.actions[2 * result.color];
      result.drop = fields.actions[2 * result.color + 1] || condemned;

      committed[meter] = committed_tokens;
      peak[meter] = peak_tokens;
      last[meter] = now;
      last_known[meter] = time_valid;
      last_cycle[meter] = cycle;
      pending_cycle[meter] = time_valid ? -1 : cycle;
      record(meter, cycle);
      return result;
    endfunction

    // Register reads; returns 0 where the value is not known
    function bit expected_read(bit [15:0] address, output bit [31:0] value);
      value = '0;
      case (address & 16'hFFFC)
        ADDR_STATUS: begin
          value[0] = init_done;
          value[7:4] = REVISION;
          return 1;
        end
        ADDR_TICK: begin
          value[3:0] = tick_select[3:0];
          return tick_known;
        end
        ADDR_TIME: return 0;
        ADDR_PROFILE_DATA0, ADDR_PROFILE_DATA1, ADDR_PROFILE_DATA2, ADDR_PROFILE_DATA3: begin
          value = staging[address[3:2]];
          return staging_known[address[3:2]];
        end
        ADDR_RANGE_ERROR: begin
          value[8] = range_flag;
          value[7:0] = range_number;
          return range_flag_known && range_number_known;
        end
        ADDR_METER_COMMITTED: begin
          value[19:0] = meter_committed;
          return meter_committed_known;
        end
        ADDR_METER_PEAK: begin
          value[19:0] = meter_peak;
          return meter_peak_known;
        end
        ADDR_METER_TIME: begin
          value[15:0] = meter_time;
          return meter_time_known;
        end
        ADDR_ECC_CORRECTED: begin
          value[15:0] = ecc_corrected[15:0];
          return ecc_known;
        end
        ADDR_ECC_UNCORRECTABLE: begin
          value[15:0] = ecc_uncorrectable[15:0];
          return ecc_known;
        end
        ADDR_ECC_LAST: begin
          value[12:0] = ecc_last;
          return ecc_known;
        end
        ADDR_ECC_INJECT_LO: begin
          value = inject_low;
          return inject_known;
        end
        ADDR_ECC_INJECT_HI: begin
          value[30:0] = inject_high;
          return inject_known;
        end
        ADDR_ECC_INJECT_ARM: begin
          value[0] = inject_armed;
          return inject_known;
        end
        default: return 1;
      endcase
    endfunction

    // Register writes that do not reach a bank
    function void register_write(bit [15:0] address, bit [31:0] data, longint cycle);
      int number;
      int new_select;
      case (address & 16'hFFFC)
        ADDR_TICK: begin
          new_select = (data[3:0] > 10) ? 10 : int'(data[3:0]);
          if (new_select != tick_select) begin
            lose_time(cycle);
          end
          tick_select = new_select;
          tick_known = 1;
        end
        ADDR_PROFILE_DATA0, ADDR_PROFILE_DATA1, ADDR_PROFILE_DATA2, ADDR_PROFILE_DATA3: begin
          staging[address[3:2]] = data;
          staging_known[address[3:2]] = 1;
        end
        ADDR_PROFILE_WRITE: begin
          number = data[7:0];
          profile[number] = {staging[3], staging[2], staging[1], staging[0]};
          profile_known[number] = staging_known[0] && staging_known[1] && staging_known[2] && staging_known[3];
          if (!profile_known[number]) begin
            range_flag_known = 0;
            range_number_known = 0;
          end else if (!profile_in_rule(profile[number])) begin
            range_flag = 1;
            range_flag_known = 1;
            range_number = number[7:0];
            range_number_known = 1;
          end
        end
        ADDR_PROFILE_READ: begin
          number = data[7:0];
          {staging[3], staging[2], staging[1], staging[0]} = profile[number];
          for (int word = 0; word < 4; word++) begin
            staging_known[word] = profile_known[number];
          end
        end
        ADDR_RANGE_ERROR: begin
          if (data[8]) begin
            range_flag = 0;
            range_flag_known = 1;
          end
          range_number_known = 0;
        end
        ADDR_METER_COMMITTED: begin
          meter_committed = data[19:0];
          meter_committed_known = 1;
        end
        ADDR_METER_PEAK: begin
          meter_peak = data[19:0];
          meter_peak_known = 1;
        end
        ADDR_ECC_CORRECTED: ecc_corrected = 0;
        ADDR_ECC_UNCORRECTABLE: ecc_uncorrectable = 0;
        ADDR_ECC_INJECT_LO: inject_low = data;
        ADDR_ECC_INJECT_HI: inject_high = data[30:0];
        ADDR_ECC_INJECT_ARM: begin
          if (data[0]) begin
            inject_armed = 1;
          end
        end
        default: ;
      endcase
    endfunction

    // Meter initialize, executed at an unknown cycle before its acknowledge
    function void meter_init(int meter);
      committed[meter] = meter_committed;
      peak[meter] = meter_peak;
      meter_known[meter] = meter_committed_known && meter_peak_known && inject_known;
      last_known[meter] = 0;
      pending_cycle[meter] = -1;
      inject[meter] = inject_armed ? {inject_high, inject_low} : '0;
      inject_armed = 0;
      record(meter, -1);
    endfunction

    // Meter read, executed at an unknown cycle between the two given cycles
    function void meter_read(int meter, longint acknowledge_cycle);
      int errors;
      read_meter = meter;
      if (!meter_known[meter]) begin
        meter_committed_known = 0;
        meter_peak_known = 0;
        meter_time_known = 0;
        return;
      end
      errors = count_ones(inject[meter]);
      inject[meter] = '0;
      if (errors >= 2) begin
        count_error(meter, 1);
        committed[meter] = 0;
        peak[meter] = 0;
        last_known[meter] = 0;
        pending_cycle[meter] = -1;
        meter_committed = '0;
        meter_peak = '0;
        meter_committed_known = 1;
        meter_peak_known = 1;
        meter_time_known = 0;
        record(meter, acknowledge_cycle);
        return;
      end
      if (errors == 1) begin
        count_error(meter, 0);
      end
      meter_committed = committed[meter][19:0];
      meter_peak = peak[meter][19:0];
      meter_committed_known = 1;
      meter_peak_known = 1;
      meter_time = last[meter][15:0];
      meter_time_known = last_known[meter] && time_valid
                         && (ticks_at(acknowledge_cycle) - last[meter] < CLAMP_TICKS);
    endfunction

    // METER_TIME as read back; fills in a last time, or the time itself, that was unknown
    function void learn_meter_time(bit [15:0] value, longint acknowledge_cycle);
      int meter;
      meter = read_meter;
      if (meter < 0 || last_known[meter]) begin
        return;
      end
      if (!time_valid && pending_cycle[meter] >= 0) begin
        recover_time(pending_cycle[meter], value);
      end
      if (time_valid) begin
        last[meter] = unwrap(value, ticks_at(acknowledge_cycle));
        last_known[meter] = 1;
        meter_time = value;
      end
    endfunction

    // A command cut off by a management reset may or may not have taken effect
    function void abandon(bit write, bit [15:0] address, bit [31:0] data, longint cycle);
      int meter;
      if (!write) begin
        return;
      end
      meter = data[11:0];
      case (address & 16'hFFFC)
        ADDR_TICK: begin
          lose_time(cycle);
          tick_known = 0;
        end
        ADDR_PROFILE_DATA0, ADDR_PROFILE_DATA1, ADDR_PROFILE_DATA2, ADDR_PROFILE_DATA3: begin
          staging_known[address[3:2]] = 0;
        end
        ADDR_PROFILE_WRITE: begin
          profile_known[data[7:0]] = 0;
          range_flag_known = 0;
          range_number_known = 0;
        end
        ADDR_PROFILE_READ: begin
          for (int word = 0; word < 4; word++) begin
            staging_known[word] = 0;
          end
        end
        ADDR_RANGE_ERROR: begin
          range_flag_known = 0;
          range_number_known = 0;
        end
        ADDR_METER_COMMITTED: meter_committed_known = 0;
        ADDR_METER_PEAK: meter_peak_known = 0;
        ADDR_METER_INIT: begin
          meter_known[meter] = 0;
          inject_known = 0;
        end
        ADDR_METER_READ: begin
          meter_committed_known = 0;
          meter_peak_known = 0;
          meter_time_known = 0;
          if (inject[meter] != '0) begin
            meter_known[meter] = 0;
            ecc_known = 0;
          end
        end
        ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE: ecc_known = 0;
        ADDR_ECC_INJECT_LO, ADDR_ECC_INJECT_HI, ADDR_ECC_INJECT_ARM: inject_known = 0;
        default: ;
      endcase
    endfunction

  endclass

endpackage

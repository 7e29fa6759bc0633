--- a/tb/policer_tb.sv
+++ b/tb/policer_tb.sv
@@ -220,6 +220,11 @@
   longint tag_first_arbitration[int];
   longint tag_last_arbitration[int];
 
+  // Every result of a tag as {drop, mark, color}, with its arbitration cycle, kept only where a test asks for it
+  bit keep_results = 0;
+  logic [3:0] tag_results[int][$];
+  longint tag_arbitrations[int][$];
+
   // Cycles in which a profile write or read-back may hold a grant back
   longint exempt_from[$];
   longint exempt_until[$];
@@ -507,6 +512,10 @@
       end
       tag_last_arbitration[entry.request.tag] = arbitration;
     end
+    if (keep_results) begin
+      tag_results[entry.request.tag].push_back({lane_res_drop[lane], lane_res_mark[lane], lane_res_color[lane]});
+      tag_arbitrations[entry.request.tag].push_back(arbitration);
+    end
   endtask
 
   function automatic bit exempt(longint from_cycle, longint to_cycle);
@@ -925,8 +934,8 @@
     realtime margin;
     bit expected;
     margin = 3 * MGMT_PERIOD + 4 * core_period;
-    if (read_data[31:1] != 0) begin
-      report_error($sformatf("STATUS read 0x%08h", read_data));
+    if (read_data[31:8] != 0 || read_data[7:4] != REVISION || read_data[3:1] != 0) begin
+      report_error($sformatf("STATUS read 0x%08h, expected revision %0d in bits [7:4]", read_data, REVISION));
     end
     if ((core_fall_time > raise_time - margin && core_fall_time < ack_time)
         || (core_ready_time > raise_time - margin && core_ready_time < ack_time)) begin
@@ -1289,7 +1298,7 @@
     wait_ready();
     $display("lanes ready %0d cycles after the core reset ends", first_ready_cycle - reset_rise_cycle);
     mgmt_idle(4);
-    expect_register(ADDR_STATUS, 1, "status after start-up");
+    expect_register(ADDR_STATUS, {24'd0, REVISION, 4'd1}, "status after start-up");
   endtask
 
   task automatic print_latency();
@@ -1684,7 +1693,7 @@
       watch_meter(meter);
       start = cycle + 20;
       for (int request = 0; request < 900; request++) begin
-        plan_insert(lane, make_request(meter, DEEP_PROFILE, random_range(64, 1500), random_below(4),
+        plan_insert(lane, make_request(meter, DEEP_PROFILE, random_range(64, 1500), random_below(3),
                                        start + 3 * request, tag));
       end
       wait_cycles(40);
@@ -3001,6 +3010,347 @@
       after_reset_traffic();
     endtask
 
+    // Pre-color 3 and the revision
+
+    localparam int CONDEMNED_PROFILE = 10;
+    localparam int CONDEMNED_TAG = 110;
+    localparam int CONDEMNED_TRAFFIC_TAG = 111;
+    localparam int CONDEMNED_WATCH_TAG = 112;
+    localparam int COMMITTED_RATE = 4;
+    localparam int PEAK_RATE = 8;
+    localparam int COMMITTED_BURST = 60000;
+    localparam int PEAK_BURST = 100000;
+
+    // State of the meter under test, worked out here from the integer rates of the profiles
+    int known_committed;
+    int known_peak;
+    longint known_last;
+
+    // Green and yellow actions are the opposite of the red ones, so that a wrong color shows in the action bits
+    function bit [5:0] condemned_actions(int variant);
+      bit red_mark;
+      bit red_drop;
+      red_mark = variant[0];
+      red_drop = variant[1];
+      return {red_drop, red_mark, !red_drop, !red_mark, !red_drop, !red_mark};
+    endfunction
+
+    // Variant bit 0 is the red mark, bit 1 the red drop and bit 2 color-aware mode
+    task load_condemned_profiles();
+      for (int variant = 0; variant < 8; variant++) begin
+        load_profile(CONDEMNED_PROFILE + variant, build_profile(COMMITTED_RATE, 0, COMMITTED_BURST, PEAK_RATE, 0,
+                                                                PEAK_BURST, variant[2], condemned_actions(variant)));
+      end
+    endtask
+
+    task start_known(int meter, int committed_tokens, int peak_tokens);
+      bit [19:0] committed_read;
+      bit [19:0] peak_read;
+      bit [15:0] time_read;
+      meter_set(meter, committed_tokens, peak_tokens);
+      meter_fetch(meter, committed_read, peak_read, time_read);
+      if (committed_read != committed_tokens || peak_read != peak_tokens) begin
+        report_error($sformatf("meter %0d initialized to %0d %0d read %0d %0d", meter, committed_tokens, peak_tokens,
+                               committed_read, peak_read));
+      end
+      known_committed = committed_tokens;
+      known_peak = peak_tokens;
+      known_last = model.unwrap(time_read, model.ticks_at(cycle));
+    endtask
+
+    function void refill_known(longint now);
+      longint committed_sum;
+      longint peak_sum;
+      committed_sum = longint'(known_committed) + COMMITTED_RATE * (now - known_last);
+      peak_sum = longint'(known_peak) + PEAK_RATE * (now - known_last);
+      known_committed = (committed_sum > COMMITTED_BURST) ? COMMITTED_BURST : int'(committed_sum);
+      known_peak = (peak_sum > PEAK_BURST) ? PEAK_BURST : int'(peak_sum);
+      known_last = now;
+    endfunction
+
+    // Compares one kept result with the expected one and debits the known state by its color
+    task check_result(int tag, int position, int meter, int length, int color, int expected_color,
+                      bit expected_mark, bit expected_drop, string what);
+      logic [3:0] seen;
+      seen = tag_results[tag][position];
+      if (seen !== {expected_drop, expected_mark, 2'(expected_color)}) begin
+        report_error($sformatf("%s: meter %0d pre-color %0d length %0d gave color %0d mark %0d drop %0d, expected %0d %0d %0d",
+                               what, meter, color, length, seen[1:0], seen[2], seen[3], expected_color,
+                               expected_mark, expected_drop));
+      end
+      refill_known(model.ticks_at(tag_arbitrations[tag][position]));
+      if (expected_color == COLOR_GREEN) begin
+        known_committed -= length;
+      end
+      if (expected_color != COLOR_RED) begin
+        known_peak -= length;
+      end
+    endtask
+
+    function int kept_results(int tag);
+      return tag_results.exists(tag) ? tag_results[tag].size() : 0;
+    endfunction
+
+    task send_expect(int lane, int meter, int number, int length, int color, int expected_color, bit expected_mark,
+                     bit expected_drop, string what);
+      int position;
+      position = kept_results(CONDEMNED_TAG);
+      send_one(lane, meter, number, length, color, CONDEMNED_TAG);
+      check_result(CONDEMNED_TAG, position, meter, length, color, expected_color, expected_mark, expected_drop, what);
+    endtask
+
+    task expect_known(int meter, string what);
+      bit [19:0] committed_read;
+      bit [19:0] peak_read;
+      bit [15:0] time_read;
+      meter_fetch(meter, committed_read, peak_read, time_read);
+      if (committed_read != known_committed || peak_read != known_peak || time_read != known_last[15:0]) begin
+        report_error($sformatf("%s: meter %0d read %0d %0d time %0d, expected %0d %0d time %0d", what, meter,
+                               committed_read, peak_read, time_read, known_committed, known_peak, known_last[15:0]));
+      end
+    endtask
+
+    // One profile variant on a meter of its own, on every bank in turn
+    task condemned_case(int variant);
+      int meter;
+      int lane;
+      int number;
+      bit aware;
+      bit red_mark;
+      bit red_drop;
+      string what;
+      meter = 4 * (800 + variant) + variant % 4;
+      lane = (variant + 1) % 4;
+      number = CONDEMNED_PROFILE + variant;
+      aware = variant[2];
+      red_mark = variant[0];
+      red_drop = variant[1];
+      what = $sformatf("%s profile, red mark %0d, red drop %0d", aware ? "color-aware" : "color-blind", red_mark,
+                       red_drop);
+      start_known(meter, 3000, 5000);
+
+      // Condemned packets that the full buckets would pass, one of them of length 0
+      send_expect(lane, meter, number, 2500, 3, COLOR_RED, red_mark, 1, what);
+      send_expect(lane, meter, number, 0, 3, COLOR_RED, red_mark, 1, what);
+      expect_known(meter, {what, ": refilled and not debited by pre-color 3"});
+
+      // Green only if neither condemned packet took tokens
+      send_expect(lane, meter, number, 2800, 0, COLOR_GREEN, !red_mark, !red_drop, what);
+
+      // Pre-colors 2 and 1 as in release 1.2
+      send_expect(lane, meter, number, 100, 2, aware ? COLOR_RED : COLOR_GREEN, aware ? red_mark : !red_mark,
+                  aware ? red_drop : !red_drop, what);
+      send_expect(lane, meter, number, 100, 1, aware ? COLOR_YELLOW : COLOR_GREEN, !red_mark, !red_drop, what);
+
+      // Red by the peak bucket, where only pre-color 3 forces the drop
+      send_expect(lane, meter, number, 16000, 0, COLOR_RED, red_mark, red_drop, what);
+      send_expect(lane, meter, number, 16000, 3, COLOR_RED, red_mark, 1, what);
+      expect_known(meter, {what, ": after pre-colors 0 to 3"});
+    endtask
+
+    // Pre-color 3 and 0 alternating on one meter of each bank, granted two cycles apart. The second green packet
+    // passes only if the condemned packet before it took nothing.
+    task condemned_back_to_back(int bank);
+      int meter;
+      int number;
+      int position;
+      longint start;
+      string what;
+      meter = 4 * (810 + bank) + bank;
+      number = CONDEMNED_PROFILE + ((bank % 2 == 0) ? 1 : 5);
+      what = $sformatf("back to back in bank %0d", bank);
+      start_known(meter, 3000, 5000);
+      position = kept_results(CONDEMNED_TAG);
+      start = cycle + 4;
+      plan_insert(bank, make_request(meter, number, 2000, 3, start, CONDEMNED_TAG));
+      plan_insert(bank, make_request(meter, number, 2000, 0, start, CONDEMNED_TAG));
+      plan_insert(bank, make_request(meter, number, 800, 3, start, CONDEMNED_TAG));
+      plan_insert(bank, make_request(meter, number, 900, 0, start, CONDEMNED_TAG));
+      wait_results();
+      check_result(CONDEMNED_TAG, position, meter, 2000, 3, COLOR_RED, 1, 1, what);
+      check_result(CONDEMNED_TAG, position + 1, meter, 2000, 0, COLOR_GREEN, 0, 1, what);
+      check_result(CONDEMNED_TAG, position + 2, meter, 800, 3, COLOR_RED, 1, 1, what);
+      check_result(CONDEMNED_TAG, position + 3, meter, 900, 0, COLOR_GREEN, 0, 1, what);
+      for (int request = 1; request < 4; request++) begin
+        longint distance;
+        distance = tag_arbitrations[CONDEMNED_TAG][position + request]
+                   - tag_arbitrations[CONDEMNED_TAG][position + request - 1];
+        if (distance != 2) begin
+          report_error($sformatf("%s: request %0d granted %0d cycles after the one before", what, request, distance));
+        end
+      end
+      expect_known(meter, what);
+    endtask
+
+    // Pre-color 3 on a word with two flipped bits, which empties the meter and sets its last time
+    task condemned_uncorrectable(int variant, int bank);
+      int meter;
+      bit [31:0] count;
+      bit [62:0] mask;
+      string what;
+      meter = 4 * (820 + variant) + bank;
+      what = $sformatf("uncorrectable word, variant %0d", variant);
+      mask = one_bit(random_range(0, 31)) | one_bit(random_range(32, 62));
+      read_register(ADDR_ECC_UNCORRECTABLE, count);
+      write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
+      write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
+      write_register(ADDR_ECC_INJECT_ARM, 1);
+      meter_set(meter, 4000, 6000);
+      send_expect((bank + 2) % 4, meter, CONDEMNED_PROFILE + variant, 1000, 3, COLOR_RED, variant[0], 1, what);
+      known_committed = 0;
+      known_peak = 0;
+      expect_register(ADDR_ECC_UNCORRECTABLE, count + 1, {what, ": counted"});
+      expect_register(ADDR_ECC_LAST, {19'd0, 1'b1, 12'(meter)}, {what, ": last error"});
+      expect_known(meter, what);
+    endtask
+
+    // Pre-color 3 on a word with one flipped bit. The buckets start full, so the model needs no time of the
+    // initialize, which a read would only find by taking the error away.
+    task condemned_corrected(int variant, int bank);
+      int meter;
+      bit [31:0] count;
+      bit [62:0] mask;
+      string what;
+      meter = 4 * (830 + variant) + bank;
+      what = $sformatf("corrected word, variant %0d", variant);
+      mask = one_bit(random_range(0, 62));
+      read_register(ADDR_ECC_CORRECTED, count);
+      write_register(ADDR_ECC_INJECT_LO, mask[31:0]);
+      write_register(ADDR_ECC_INJECT_HI, {1'b0, mask[62:32]});
+      write_register(ADDR_ECC_INJECT_ARM, 1);
+      meter_set(meter, COMMITTED_BURST, PEAK_BURST);
+      known_committed = COMMITTED_BURST;
+      known_peak = PEAK_BURST;
+      send_expect((bank + 1) % 4, meter, CONDEMNED_PROFILE + variant, 3000, 3, COLOR_RED, variant[0], 1, what);
+      expect_register(ADDR_ECC_CORRECTED, count + 1, {what, ": counted"});
+      expect_register(ADDR_ECC_LAST, {19'd0, 1'b0, 12'(meter)}, {what, ": last error"});
+      expect_known(meter, what);
+    endtask
+
+    // Register operations in a bank whose lanes carry only pre-color 3. The crossbar keeps the fields of the last
+    // lane in a management slot, so the initializes and reads here go through the bank with pre-color 3.
+    task condemned_beside_management(int bank);
+      int watched;
+      int scratch;
+      int number;
+      longint start;
+      bit [19:0] committed_read;
+      bit [19:0] peak_read;
+      bit [15:0] time_read;
+      int committed_tokens;
+      int peak_tokens;
+      int position;
+      int operations;
+
+      watched = 4 * (840 + bank) + bank;
+      start_known(watched, 1000, 2000);
+      watch_meter(watched);
+      position = kept_results(CONDEMNED_TRAFFIC_TAG);
+      start = cycle + 10;
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int request = 0; request < 600; request++) begin
+          number = CONDEMNED_PROFILE + random_below(8);
+          if (lane < 2 && request % 4 == 2 * lane) begin
+            plan_insert(lane, make_request(watched, number, random_range(64, 1500), 3, start + request,
+                                           CONDEMNED_WATCH_TAG));
+          end else begin
+            plan_insert(lane, make_request(4 * random_range(860, 899) + bank, number, random_range(0, 16383), 3,
+                                           start + request, CONDEMNED_TRAFFIC_TAG));
+          end
+        end
+      end
+      wait_until_cycle(start + 40);
+
+      operations = 0;
+      for (int scratch_number = 0; planned_outstanding > 200; scratch_number++) begin
+        scratch = 4 * (850 + scratch_number % 8) + bank;
+        committed_tokens = random_range(0, 1048575);
+        peak_tokens = random_range(0, 1048575);
+        meter_set(scratch, committed_tokens, peak_tokens);
+        meter_fetch(scratch, committed_read, peak_read, time_read);
+        if (committed_read != committed_tokens || peak_read != peak_tokens) begin
+          report_error($sformatf("meter %0d initialized to %0d %0d beside pre-color 3 traffic read %0d %0d", scratch,
+                                 committed_tokens, peak_tokens, committed_read, peak_read));
+        end
+        watched_read(watched);
+        operations += 3;
+      end
+      wait_results();
+      wait_cycles(20);
+      figure($sformatf("precolor3_management_operations_bank%0d", bank), real'(operations));
+      check_watched_reads(watched);
+
+      // The watched meter only refilled, up to its last operation
+      refill_known(model.ticks_at(tag_last_arbitration[CONDEMNED_WATCH_TAG]));
+      expect_known(watched, $sformatf("meter %0d after pre-color 3 traffic", watched));
+      for (int kept = position; kept < tag_results[CONDEMNED_TRAFFIC_TAG].size(); kept++) begin
+        if (tag_results[CONDEMNED_TRAFFIC_TAG][kept][3] !== 1'b1 || tag_results[CONDEMNED_TRAFFIC_TAG][kept][1:0] !== 2'd2)
+        begin
+          report_error($sformatf("pre-color 3 traffic in bank %0d: result %0d was %b", bank, kept - position,
+                                 tag_results[CONDEMNED_TRAFFIC_TAG][kept]));
+        end
+      end
+      tag_bytes_passed.delete(CONDEMNED_WATCH_TAG);
+      tag_green.delete(CONDEMNED_WATCH_TAG);
+      tag_yellow.delete(CONDEMNED_WATCH_TAG);
+      tag_red.delete(CONDEMNED_WATCH_TAG);
+    endtask
+
+    task test_precolor3();
+      bit [31:0] data;
+      bit acknowledged;
+      longint results_before;
+
+      start_up();
+      keep_results = 1;
+
+      // STATUS holds the revision in every state of the core
+      expect_register(ADDR_STATUS, 32'h11, "revision once initialized");
+      fork
+        core_reset_pulse(0.37);
+        begin
+          #(40.0);
+          mgmt_transfer(0, ADDR_STATUS, 0, data, acknowledged);
+          if (data !== 32'h10) begin
+            report_error($sformatf("STATUS read 0x%08h during core reset, expected 0x00000010", data));
+          end
+        end
+      join
+      wait_ready();
+      mgmt_idle(4);
+      expect_register(ADDR_STATUS, 32'h11, "revision after a core reset");
+
+      // Directed cases on the profile variants
+      load_condemned_profiles();
+      for (int variant = 0; variant < 8; variant++) begin
+        condemned_case(variant);
+      end
+      for (int bank = 0; bank < 4; bank++) begin
+        condemned_back_to_back(bank);
+      end
+      condemned_uncorrectable(1, 0);
+      condemned_uncorrectable(4, 1);
+      condemned_uncorrectable(2, 2);
+      condemned_uncorrectable(7, 3);
+      condemned_corrected(0, 1);
+      condemned_corrected(5, 2);
+      for (int bank = 0; bank < 4; bank++) begin
+        condemned_beside_management(bank);
+      end
+
+      // Random traffic with every pre-color on random profiles, checked against the model
+      load_random_profiles(1, 6);
+      results_before = results_total;
+      auto_meter_low = 0;
+      auto_meter_high = 2048;
+      auto_percent = 100;
+      auto_all(AUTO_RANDOM);
+      wait_cycles(1500);
+      wait_idle();
+      figure("precolor3_random_results", real'(results_total - results_before));
+      expect_register(ADDR_STATUS, 32'h11, "revision at the end");
+    endtask
+
   endclass
 
   // Main
@@ -3058,6 +3408,7 @@
       "reset_mgmt": scenarios.test_reset_mgmt();
       "reset_both": scenarios.test_reset_both();
       "starvation": scenarios.test_starvation();
+      "precolor3": scenarios.test_precolor3();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
 

--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [15:0] ADDRESS_STATUS = 16'h0000;
   localparam logic [15:0] ADDRESS_TICK = 16'h0004;
   localparam logic [15:0] ADDRESS_TIME = 16'h0008;
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic core_clk = 1'b0;
   logic mgmt_clk = 1'b0;
@@ -162,8 +163,9 @@
 
   // expected results
   // The profiles are all zero after initialization, so a request of length 0
-  // is green and any other is red, with no mark or drop.
-  logic [1:0] expected[4][$];
+  // is green and any other is red, with no mark or drop. Pre-color 3 is red
+  // and dropped whatever its length. Each entry is {drop, color}.
+  logic [2:0] expected[4][$];
 
   always @(negedge core_clk) begin
     for (int lane = 0; lane < 4; lane++) begin
@@ -172,12 +174,12 @@
         if (expected[lane].size() == 0) begin
           report_error($sformatf("lane%0d gave a result without a request", lane));
         end else begin
-          automatic logic [1:0] color = expected[lane].pop_front();
-          if (lane_res_color[lane] !== color || lane_res_mark[lane] !== 1'b0 ||
-              lane_res_drop[lane] !== 1'b0) begin
-            report_error($sformatf("lane%0d result color %b mark %b drop %b, expected color %b",
+          automatic logic [2:0] result = expected[lane].pop_front();
+          if (lane_res_color[lane] !== result[1:0] || lane_res_mark[lane] !== 1'b0 ||
+              lane_res_drop[lane] !== result[2]) begin
+            report_error($sformatf("lane%0d result color %b mark %b drop %b, expected color %b drop %b",
                                    lane, lane_res_color[lane], lane_res_mark[lane],
-                                   lane_res_drop[lane], color));
+                                   lane_res_drop[lane], result[1:0], result[2]));
           end
         end
       end
@@ -236,7 +238,11 @@
       while (!accepted && waited < READY_LIMIT) begin
         accepted = lane_req_ready[lane] === 1'b1;
         if (accepted) begin
-          expected[lane].push_back(lane_req_length[lane] == 0 ? 2'd0 : 2'd2);
+          if (lane_req_color[lane] == 2'd3) begin
+            expected[lane].push_back(3'b110);
+          end else begin
+            expected[lane].push_back(lane_req_length[lane] == 0 ? 3'b000 : 3'b010);
+          end
         end
         @(negedge core_clk);
         waited++;
@@ -280,7 +286,7 @@
     fork
       begin
         transfer(1'b0, ADDRESS_STATUS, '0, read_data);
-        if (read_data !== 32'd0) begin
+        if (read_data !== {24'd0, REVISION, 4'd0}) begin
           report_error($sformatf("STATUS reads %h during initialization", read_data));
         end
         transfer(1'b1, ADDRESS_TICK, 32'd0, read_data);
@@ -299,7 +305,7 @@
     join
 
     transfer(1'b0, ADDRESS_STATUS, '0, read_data);
-    if (read_data !== 32'd1) begin
+    if (read_data !== {24'd0, REVISION, 4'd1}) begin
       report_error($sformatf("STATUS reads %h after initialization", read_data));
     end
     transfer(1'b0, ADDRESS_TICK, '0, read_data);

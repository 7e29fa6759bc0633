diff -ru a/rtl/bank_marker.sv b/rtl/bank_marker.sv
--- a/rtl/bank_marker.sv
+++ b/rtl/bank_marker.sv
@@ -20,16 +20,25 @@
 
   logic red;
   logic yellow;
+  logic condemned;
+  logic mode;
+
+  // Revision 1: pre-color 3 marks a packet that the ingress pipeline drops anyway. It joins
+  // the mode term, so such a packet is red in both modes and debits neither bucket, and it
+  // forces the red drop. Neither term is gated by lane_op: the gates take the pre-color, mode
+  // and actions as they stand on every cycle, and a result is read only with its valid.
+  assign condemned = color == 2'd3;
+  assign mode = color_aware || condemned;
 
   // Color
-  assign red = uncorrectable || (color_aware && color[1]) || peak_below;
-  assign yellow = !red && ((color_aware && color == 2'd1) || committed_below);
+  assign red = uncorrectable || (mode && color[1]) || peak_below;
+  assign yellow = !red && ((mode && color == 2'd1) || committed_below);
 
   always_comb begin
     if (red) begin
       result_color = 2'd2;
       result_mark = actions[4];
-      result_drop = actions[5];
+      result_drop = actions[5] || condemned;
     end else if (yellow) begin
       result_color = 2'd1;
       result_mark = actions[2];
diff -ru a/rtl/mgmt_port.sv b/rtl/mgmt_port.sv
--- a/rtl/mgmt_port.sv
+++ b/rtl/mgmt_port.sv
@@ -2,7 +2,8 @@
 // handshake levels are low, and we hold its direction, address and data and raise the
 // request level to the core. The core's completion level comes back through a synchronizer,
 // and the read data that the core holds is registered as the completion is seen. A read of
-// STATUS never goes to the core and is answered here from a synchronized copy of init done.
+// STATUS never goes to the core and is answered here from a synchronized copy of init done
+// and the revision.
 module mgmt_port (
   input  logic        clk,
   input  logic        rst_n,
@@ -26,6 +27,9 @@
   logic begin_transfer;
   logic status_read;
 
+  // STATUS[7:4]: revision 1, a metal-only change of release 1.2
+  localparam logic [3:0] REVISION = 4'd1;
+
   sync_2ff u_done_sync (
     .clk (clk),
     .d   (core_done),
@@ -49,7 +53,7 @@
       mgmt_rdata <= '0;
     end else if (begin_transfer && status_read) begin
       mgmt_ack <= 1'b1;
-      mgmt_rdata <= {31'd0, init_done_seen};
+      mgmt_rdata <= {24'd0, REVISION, 3'd0, init_done_seen};
     end else if (begin_transfer) begin
       request <= 1'b1;
     end else if (request && done_seen) begin

--- a/tb/policer_model_pkg.sv
+++ b/tb/policer_model_pkg.sv
@@ -37,6 +37,10 @@
   localparam int COLOR_YELLOW = 1;
   localparam int COLOR_RED = 2;
 
+  // Revision in STATUS[7:4], and the pre-color of a packet condemned upstream
+  localparam bit [3:0] REVISION = 4'd1;
+  localparam int PRE_COLOR_CONDEMNED = 3;
+
   typedef struct {
     int unsigned committed_mantissa;
     int committed_exponent;
@@ -315,6 +319,7 @@
       int unsigned committed_tokens;
       int unsigned peak_tokens;
       int errors;
+      bit condemned;
 
       problem = "";
       result.predictable = 1;
@@ -332,6 +337,7 @@
       end
       fields = decode_profile(profile[number]);
       now = time_valid ? ticks_at(cycle) : 0;
+      condemned = (pre_color == PRE_COLOR_CONDEMNED);
 
       // Stored word errors
       errors = count_ones(inject[meter]);
@@ -346,7 +352,7 @@
         pending_cycle[meter] = time_valid ? -1 : cycle;
         result.color = COLOR_RED;
         result.mark = fields.actions[4];
-        result.drop = fields.actions[5];
+        result.drop = fields.actions[5] || condemned;
         record(meter, cycle);
         return result;
       end
@@ -378,8 +384,8 @@
       committed_tokens = bucket_after_refill(committed_tokens, fields.committed_burst, committed_add);
       peak_tokens = bucket_after_refill(peak_tokens, fields.peak_burst, peak_add);
 
-      // Marking
-      if ((fields.color_aware && pre_color >= 2) || peak_tokens < length) begin
+      // Marking. A condemned packet is red in both modes and debits nothing.
+      if (condemned || (fields.color_aware && pre_color >= 2) || peak_tokens < length) begin
         result.color = COLOR_RED;
       end else if ((fields.color_aware && pre_color == 1) || committed_tokens < length) begin
         result.color = COLOR_YELLOW;
@@ -390,7 +396,7 @@
         peak_tokens -= length;
       end
       result.mark = fields.actions[2 * result.color];
-      result.drop = fields.actions[2 * result.color + 1];
+      result.drop = fields.actions[2 * result.color + 1] || condemned;
 
       committed[meter] = committed_tokens;
       peak[meter] = peak_tokens;
@@ -408,6 +414,7 @@
       case (address & 16'hFFFC)
         ADDR_STATUS: begin
           value[0] = init_done;
+          value[7:4] = REVISION;
           return 1;
         end
         ADDR_TICK: begin

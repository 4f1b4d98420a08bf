diff --git a/rtl/harq_combine.sv b/rtl/harq_combine.sv
index 893c92e..adf4823 100644
--- a/rtl/harq_combine.sv
+++ b/rtl/harq_combine.sv
@@ -204,10 +204,11 @@ module harq_combine import harq_pkg::*; (
           total = (SUM_W+1)'($signed(taken_sum[s][i][SUM_W-1:0])) + (SUM_W+1)'($signed(taken_old[s][i]));
         end
 
+        // Saturate to a symmetric range, so that the decoder can negate every value
         if (total > 15) begin
           result = 5'sd15;
-        end else if (total < -16) begin
-          result = -5'sd16;
+        end else if (total < -15) begin
+          result = -5'sd15;
         end else begin
           result = total[SOFT_W-1:0];
         end
@@ -297,6 +298,14 @@ module harq_combine import harq_pkg::*; (
     ir_p0_wmask = {IR_BANKS{4'hF}};
   end
 
+  // No soft value at -16 written back
+  for (genvar b = 0; b < IR_BANKS; b++) begin : g_bank
+    for (genvar v = 0; v < VALUES; v++) begin : g_value
+      soft_range: assert property (@(posedge clk) disable iff (!rst_n)
+                                   !ir_p0_we[b] || (ir_p0_wdata[b][SOFT_W*v +: SOFT_W] != 5'b10000));
+    end
+  end
+
   // ==========================================================================
   // Slot storage
   // ==========================================================================
diff --git a/model/harq_model.py b/model/harq_model.py
index 408b8d8..95bfe53 100644
--- a/model/harq_model.py
+++ b/model/harq_model.py
@@ -18,7 +18,7 @@ import sys
 
 LLR_MIN          = -8
 LLR_MAX          = 7
-SOFT_MIN         = -16
+SOFT_MIN         = -15
 SOFT_MAX         = 15
 
 TBS_MIN          = 137
@@ -718,6 +718,10 @@ def check_repetition():
     region, triples, sums = combine(p, None, llr_k, True)
     if any(value != SOFT_MAX for stream in region for value in stream):
         return "saturation at +15 missing"
+    llr_k = [LLR_MIN] * p["n_data"]
+    region, triples, sums = combine(p, None, llr_k, True)
+    if any(value != -SOFT_MAX for stream in region for value in stream):
+        return "saturation at -15 missing"
     llr_k = random_llrs(generator, p["n_data"])
     region, triples, sums = combine(p, None, llr_k, True)
     if any(abs(total) > 8 * count for stream in sums for count, total in stream):

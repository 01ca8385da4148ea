L4S marking: an enqueue with ECN bit 0 set is marked while p_eff is below 0xFFFF.

--- a/rtl/slice/aqm_enq_pipe.v
+++ b/rtl/slice/aqm_enq_pipe.v
@@ -242,7 +242,10 @@
     wire [16:0] e3_sum        = {1'b0, probability} + {1'b0, e3_term};
     wire [15:0] e3_effective  = e3_sum[16] ? 16'hFFFF : e3_sum[15:0];
     wire        e3_congested  = (e3_draw < e3_effective);
-    wire        e3_markable   = (e3_ecn != 2'd0) && (e3_effective <= e3_mark_limit);
+    // Mark ECT(1) and CE, the L4S identifier, up to p_eff = 0xFFFE whatever the class's limit
+    wire        e3_l4s        = e3_ecn[0];
+    wire        e3_below_full = (e3_effective != 16'hFFFF);
+    wire        e3_markable   = (e3_ecn != 2'd0) && (e3_l4s ? e3_below_full : (e3_effective <= e3_mark_limit));
     wire        e3_mark       = e3_in_range && e3_congested && e3_markable;
     wire        e3_drop       = !e3_in_range || (e3_congested && !e3_markable);
     wire [1:0]  e3_code       = e3_drop ? 2'd2 : (e3_mark ? 2'd1 : 2'd0);

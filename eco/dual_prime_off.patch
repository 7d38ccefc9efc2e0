diff --git a/rtl/top/me_mode.sv b/rtl/top/me_mode.sv
index 10b2231..c612ed3 100644
--- a/rtl/top/me_mode.sv
+++ b/rtl/top/me_mode.sv
@@ -228,12 +228,19 @@ module me_mode (
   logic take_split;
   logic take_dual;
 
+  logic dual_off;
+
   assign field_ok = found[0];
   assign split_ok = found[1] & found[2];
 
+  // A dual-prime bias of 255 takes dual-prime out of the decision, as if it
+  // had no valid vector. The bias register loads with the macroblock's
+  // bests, so a new value takes effect with the other bias.
+  assign dual_off = &bias_dp;
+
   always_comb begin
     split_wins = split_ok & (!field_ok | (split_cost < field_cost));
-    dual_wins = dual_ok;
+    dual_wins = dual_ok & !dual_off;
     if (field_ok & !split_wins & (dual_total >= field_cost)) begin
       dual_wins = 1'b0;
     end

--- a/rtl/search/ms_best.sv
+++ b/rtl/search/ms_best.sv
@@ -223,13 +223,27 @@
     candidate_cost[2] <= {1'b0, lower};
   end
 
+  // VECTOR SIZE
+  // |vx| + |vy| in half-pels, as the result gives the vector
+  function automatic logic [6:0] magnitude(logic [6:0] value);
+    return value[6] ? 7'(-value) : value;
+  endfunction
+
+  logic [7:0] candidate_size;
+
+  assign candidate_size = {1'b0, magnitude(candidate_x)} + {1'b0, magnitude(candidate_y)};
+
   // LANES
-  // A candidate replaces the best only at a strictly lower cost, so the
-  // first in scan order stays on a tie.
+  // A candidate replaces the best at a lower cost, or at an equal cost with
+  // a smaller vector, so the first in scan order stays when both tie.
   for (genvar n = 0; n < 3; n++) begin : g_lane
-    logic take;
+    logic       take;
+    logic [7:0] best_size;
+    logic       smaller;
 
-    assign take = candidate_valid[n] & (~best_ok[n] | (candidate_cost[n] < best_cost[n]));
+    assign best_size = {1'b0, magnitude(best_x[n])} + {1'b0, magnitude(best_y[n])};
+    assign smaller = (candidate_cost[n] == best_cost[n]) & (candidate_size < best_size);
+    assign take = candidate_valid[n] & (~best_ok[n] | (candidate_cost[n] < best_cost[n]) | smaller);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin

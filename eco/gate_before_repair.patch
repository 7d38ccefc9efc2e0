The row-count gate as release 1.4's top was laid out: the first field
after a core reset is not told apart. Applied to a copy of the gate's file,
it gives the RTL from which make rebuilds that routed database, on which
the repair of the gate is a scripted stage.

diff --git a/rtl/top/me_fetch.sv b/rtl/top/me_fetch.sv
index 1c95494..fac437c 100644
--- a/rtl/top/me_fetch.sv
+++ b/rtl/top/me_fetch.sv
@@ -52,7 +52,6 @@ module me_fetch (
   logic [7:0] count_this;
   logic [7:0] count_next;
   logic       complete;
-  logic       started;
   logic [5:0] height;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -74,9 +73,7 @@ module me_fetch (
   end
 
   // The count is compared with the height of the field being fetched, or of
-  // the field about to start. Until the first field after a core reset
-  // starts, no field is in progress: every count then belongs to the field
-  // that this start begins, and none sets complete.
+  // the field about to start.
   logic [5:0] height_for_count;
   logic       field_start;
 
@@ -94,9 +91,7 @@ module me_fetch (
     next_after_start = count_next;
     complete_after_start = complete;
     if (field_start) begin
-      if (!started) begin
-        complete_after_start = (count_this == {2'b00, field_height});
-      end else if (complete) begin
+      if (complete) begin
         this_after_start = count_next;
         complete_after_start = (count_next == {2'b00, field_height});
       end
@@ -109,20 +104,16 @@ module me_fetch (
       count_this <= 8'd0;
       count_next <= 8'd0;
       complete <= 1'b0;
-      started <= 1'b0;
     end else begin
       count_this <= this_after_start;
       count_next <= next_after_start;
       complete <= complete_after_start;
-      if (field_start) begin
-        started <= 1'b1;
-      end
       if (count_pipe_valid[2]) begin
         if (complete_after_start) begin
           count_next <= count_pipe[2];
         end else begin
           count_this <= count_pipe[2];
-          complete <= (started | field_start) & (count_pipe[2] == {2'b00, height_for_count});
+          complete <= (count_pipe[2] == {2'b00, height_for_count});
         end
       end
     end

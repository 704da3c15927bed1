diff -ruN a/rtl/icd_top_regfile.sv b/rtl/icd_top_regfile.sv
--- a/rtl/icd_top_regfile.sv
+++ b/rtl/icd_top_regfile.sv
@@ -5,7 +5,8 @@
 // datapath is busy, and each LEVEL write is also broadcast to the tiles.
 // The request's synchroniser holds both its stages at 0 while the register domain's up flag is
 // seen low, so the core performs no access while that domain is in reset or its request flag has
-// no defined value yet.
+// no defined value yet. done holds while the flag is seen low and for two edges after, so a flag
+// lost to an unsampled reset pulse does not end an access early.
 module icd_top_regfile
   import icd_pkg::*;
 (
@@ -74,10 +75,26 @@
 
   assign perform = request_sync && !done && !core_reset;
 
+  // Done across a lost up flag
+  // A low pulse on rst_cfg_n that the register domain does not sample still clears the up flag
+  // for a cycle, and the request synchroniser then reads 0 although the request stayed high.
+  // done keeps its value until the synchroniser again holds a sample taken after cfg_up was
+  // seen high, so the core never takes that fall as the end of an access. A perform in the
+  // cycle the flag is lost still raises done, or the access would be performed again once
+  // the hold ends. The core reset still clears done at every edge.
+  logic [1:0] cfg_up_delay;
+  logic       done_hold;
+
+  always_ff @(posedge clk_core) begin
+    cfg_up_delay <= {cfg_up_delay[0], cfg_up_sync};
+  end
+
+  assign done_hold = !(cfg_up_sync && cfg_up_delay[0] && cfg_up_delay[1]);
+
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       done <= 1'b0;
-    end else begin
+    end else if (!done_hold || perform) begin
       done <= request_sync && (done || perform);
     end
   end

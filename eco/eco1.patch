diff -ruN a/rtl/icd_sync_clear.sv b/rtl/icd_sync_clear.sv
--- a/rtl/icd_sync_clear.sv
+++ b/rtl/icd_sync_clear.sv
@@ -0,0 +1,22 @@
+// Two-flop synchroniser whose stages are held at 0 while clear is high. The clear comes from
+// the receiving domain.
+module icd_sync_clear (
+  input  logic clk,
+  input  logic clear,
+  input  logic d,
+  output logic q
+);
+
+  logic meta;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      meta <= 1'b0;
+      q <= 1'b0;
+    end else begin
+      meta <= d;
+      q <= meta;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/icd_top.sv b/rtl/icd_top.sv
--- a/rtl/icd_top.sv
+++ b/rtl/icd_top.sv
@@ -39,6 +39,8 @@
   logic core_live;
   logic cfg_reset;
   logic cfg_live;
+  logic core_up;
+  logic cfg_up;
 
   icd_top_reset u_reset (
     .clk_core   (clk_core),
@@ -48,7 +50,9 @@
     .core_reset_next (core_reset_next),
     .core_live       (core_live),
     .cfg_reset       (cfg_reset),
-    .cfg_live   (cfg_live)
+    .cfg_live   (cfg_live),
+    .core_up    (core_up),
+    .cfg_up     (cfg_up)
   );
 
   // Register port
@@ -63,6 +67,7 @@
     .clk_cfg        (clk_cfg),
     .cfg_reset      (cfg_reset),
     .cfg_live       (cfg_live),
+    .core_up        (core_up),
     .cfg_req        (cfg_req),
     .cfg_we         (cfg_we),
     .cfg_addr       (cfg_addr),
@@ -93,6 +98,7 @@
     .clk_core        (clk_core),
     .core_reset_next (core_reset_next),
     .core_live       (core_live),
+    .cfg_up          (cfg_up),
     .request         (request),
     .access_write    (access_write),
     .access_address  (access_address),
diff -ruN a/rtl/icd_top_cfg_port.sv b/rtl/icd_top_cfg_port.sv
--- a/rtl/icd_top_cfg_port.sv
+++ b/rtl/icd_top_cfg_port.sv
@@ -3,10 +3,14 @@
 // so a done left over from an access that a core reset cut short is never taken for the new one.
 // Address and data are held while the level request is up; the request drops as soon as done is
 // seen, and cfg_ack stays high with the read data until cfg_req falls.
+// The count of done runs only while the core domain's up flag is seen high, so no access starts
+// while the core domain is in reset or its clock has not started, and a done flag that has no
+// defined value yet is never taken.
 module icd_top_cfg_port (
   input  logic        clk_cfg,
   input  logic        cfg_reset,
   input  logic        cfg_live,
+  input  logic        core_up,
 
   input  logic        cfg_req,
   input  logic        cfg_we,
@@ -24,6 +28,7 @@
 );
 
   logic       done_sync;
+  logic       core_up_sync;
   logic [2:0] quiet;
   logic       start;
   logic       finish;
@@ -36,8 +41,15 @@
     .q   (done_sync)
   );
 
+  // Core domain's up flag
+  icd_sync u_core_up_sync (
+    .clk (clk_cfg),
+    .d   (core_up),
+    .q   (core_up_sync)
+  );
+
   always_ff @(posedge clk_cfg) begin
-    if (cfg_reset || done_sync) begin
+    if (cfg_reset || done_sync || !core_up_sync) begin
       quiet <= '0;
     end else if (quiet != 3'd4) begin
       quiet <= quiet + 3'd1;
diff -ruN a/rtl/icd_top_regfile.sv b/rtl/icd_top_regfile.sv
--- a/rtl/icd_top_regfile.sv
+++ b/rtl/icd_top_regfile.sv
@@ -3,12 +3,16 @@
 // through a synchroniser. The core performs the access once, keeps the read value in a register
 // and raises done until the request falls. Writes to the configuration are refused while the
 // datapath is busy, and each LEVEL write is also broadcast to the tiles.
+// The request's synchroniser holds both its stages at 0 while the register domain's up flag is
+// seen low, so the core performs no access while that domain is in reset or its request flag has
+// no defined value yet.
 module icd_top_regfile
   import icd_pkg::*;
 (
   input  logic                                          clk_core,
   input  logic                                          core_reset_next,
   input  logic                                          core_live,
+  input  logic                                          cfg_up,
 
   input  logic                                          request,
   input  logic                                          access_write,
@@ -53,10 +57,19 @@
   assign core_reset = core_reset_copy || !core_live;
 
   // Request crossing
-  icd_sync u_request_sync (
+  logic cfg_up_sync;
+
+  icd_sync u_cfg_up_sync (
     .clk (clk_core),
-    .d   (request),
-    .q   (request_sync)
+    .d   (cfg_up),
+    .q   (cfg_up_sync)
+  );
+
+  icd_sync_clear u_request_sync (
+    .clk   (clk_core),
+    .clear (!cfg_up_sync),
+    .d     (request),
+    .q     (request_sync)
   );
 
   assign perform = request_sync && !done && !core_reset;
diff -ruN a/rtl/icd_top_reset.sv b/rtl/icd_top_reset.sv
--- a/rtl/icd_top_reset.sv
+++ b/rtl/icd_top_reset.sv
@@ -5,6 +5,10 @@
 // copy of the core reset from core_reset_next, which keeps the reset tree inside one strip.
 // The copies rise one edge after the synchroniser, so the ports that must be quiet from the
 // first reset cycle are gated with the synchroniser output itself.
+// Each domain also has an up flag, cleared by its own reset pin without a clock edge and set
+// at the first edge after the domain leaves reset. The other domain takes this domain's
+// handshake flag only while it sees the up flag high through its own synchroniser, so neither
+// side can act on a flag that has no defined value yet, whatever the order of the resets.
 module icd_top_reset (
   input  logic clk_core,
   input  logic clk_cfg,
@@ -13,7 +17,9 @@
   output logic core_reset_next,
   output logic core_live,
   output logic cfg_reset,
-  output logic cfg_live
+  output logic cfg_live,
+  output logic core_up,
+  output logic cfg_up
 );
 
   logic       core_sync_n;
@@ -57,4 +63,24 @@
   assign cfg_reset = !cfg_sync_n || cfg_hold;
   assign cfg_live = cfg_sync_n;
 
+  // Up flags
+  // The clear is released while D is still 0, since each domain stays in reset for at least two
+  // more edges of its clock after its pin rises. A pulse that the synchroniser does not sample
+  // clears the flag until the next edge and resets nothing else.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      core_up <= 1'b0;
+    end else begin
+      core_up <= !core_reset_next;
+    end
+  end
+
+  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
+    if (!rst_cfg_n) begin
+      cfg_up <= 1'b0;
+    end else begin
+      cfg_up <= !cfg_reset;
+    end
+  end
+
 endmodule

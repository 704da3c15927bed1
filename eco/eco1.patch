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
--- a/tb/icd_top_powerup_tb.sv
+++ b/tb/icd_top_powerup_tb.sv
@@ -0,0 +1,1157 @@
+// Power-up and reset-order testbench of icd_top
+`timescale 1ns/1ps
+
+module icd_top_powerup_tb;
+
+  // Register map
+  localparam logic [15:0] CTRL = 16'h0000;
+  localparam logic [15:0] STATUS = 16'h0004;
+  localparam logic [15:0] SEG_LEN = 16'h0008;
+  localparam logic [15:0] PARAM = 16'h000C;
+  localparam logic [15:0] COEF = 16'h0040;
+  localparam logic [15:0] TRD = 16'h0100;
+  localparam logic [15:0] LEVEL = 16'h0200;
+
+  // Reset edges: a domain is in reset from the edge after the first one that samples its pin low,
+  // until this many edges after the first edge that samples the pin high again.
+  localparam int CORE_RESET_EXIT = 8;
+  localparam int CFG_RESET_EXIT = 2;
+
+  // After a register reset ends at edge R, done is seen low at R+1 to R+4, the request rises at R+5,
+  // done takes two edges through its synchroniser and cfg_ack one more, so R+9 is the first edge
+  // that can sample cfg_ack high.
+  localparam int CFG_FIRST_ACK = 9;
+  localparam int CORE_FIRST_ACK = 11;
+
+  // Clock start times
+  localparam real CORE_CLOCK_LATE_NS = 2000.0;
+  localparam real CFG_PHASE_NS = 2.37;
+
+  // In order_core_first the core is released after two clk_core edges and leaves reset 10.5
+  // clk_core periods after time 0 (11.67 ns or 10.5 ns), and its request synchroniser samples
+  // the flag from 9.5 periods on. The register domain's request flag first gets a value at the
+  // third clk_cfg edge, which this phase puts at 11.6 ns, so the core sees an undefined flag at
+  // both speed grades.
+  localparam real CFG_PHASE_CORE_FIRST_NS = 3.6;
+
+  localparam int QUEUE_DEPTH = 256;
+  localparam int TABLE_ENTRIES = 96;
+
+  // Clocks
+  logic clk_core = 1'b0;
+  logic clk_cfg = 1'b0;
+  real core_period = 1.111;
+  real cfg_period = 4.0;
+
+  initial begin
+    string name;
+    name = "";
+    void'($value$plusargs("period_ns=%f", core_period));
+    void'($value$plusargs("test=%s", name));
+
+    // A core clock from a PLL that locks late
+    if (name == "late_core_clock") begin
+      #(CORE_CLOCK_LATE_NS);
+    end
+    forever #(core_period / 2.0) clk_core = ~clk_core;
+  end
+
+  initial begin
+    string name;
+    real phase;
+    name = "";
+    phase = CFG_PHASE_NS;
+    void'($value$plusargs("test=%s", name));
+    if (name == "order_core_first") begin
+      phase = CFG_PHASE_CORE_FIRST_NS;
+    end
+    #(phase);
+    forever begin
+      clk_cfg = 1'b1;
+      #(cfg_period / 2.0);
+      clk_cfg = 1'b0;
+      #(cfg_period / 2.0);
+    end
+  end
+
+  // Device under test
+  logic rst_core_n = 1'b1;
+  logic rst_cfg_n = 1'b1;
+  logic sr_valid = 1'b0;
+  logic sr_ready;
+  logic [127:0] sr_data = '0;
+  logic llr_valid;
+  logic llr_ready = 1'b1;
+  logic [239:0] llr_data;
+  logic cfg_req = 1'b0;
+  logic cfg_we = 1'b0;
+  logic [15:0] cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic cfg_ack;
+  logic [31:0] cfg_rdata;
+  logic scan_en = 1'b0;
+  logic [207:0] scan_in = '0;
+  logic [207:0] scan_out;
+
+  icd_top dut (
+    .clk_core(clk_core),
+    .clk_cfg(clk_cfg),
+    .rst_core_n(rst_core_n),
+    .rst_cfg_n(rst_cfg_n),
+    .sr_valid(sr_valid),
+    .sr_ready(sr_ready),
+    .sr_data(sr_data),
+    .llr_valid(llr_valid),
+    .llr_ready(llr_ready),
+    .llr_data(llr_data),
+    .cfg_req(cfg_req),
+    .cfg_we(cfg_we),
+    .cfg_addr(cfg_addr),
+    .cfg_wdata(cfg_wdata),
+    .cfg_ack(cfg_ack),
+    .cfg_rdata(cfg_rdata),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  // Both reset pins are low from power-up. They fall at time 0 after every process has started, so
+  // that flops with an asynchronous clear see the edge; a pin that starts low gives a simulator no
+  // event, and such a flop would keep its unknown start value until its first clock edge.
+  initial begin
+    rst_core_n <= 1'b0;
+    rst_cfg_n <= 1'b0;
+  end
+
+  // Result and failure reporting
+  int errors = 0;
+  string test_name = "";
+
+  task automatic finish_run();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL (%0d errors)", errors);
+      $error("icd_top_powerup_tb %s failed", test_name);
+    end
+    $finish;
+  endtask
+
+  task automatic fail(input string message);
+    errors++;
+    $display("ERROR at %0.3f ns: %s", $realtime, message);
+    if (errors >= 20) begin
+      finish_run();
+    end
+  endtask
+
+  // Pseudo-random numbers, the same in every simulator
+  int unsigned random_state = 32'h6C8E_9CF5;
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  function automatic int random_range(input int low, input int high);
+    return low + int'(random_word() % int'(high - low + 1));
+  endfunction
+
+  function automatic bit chance(input int percent);
+    return int'(random_word() % 100) < percent;
+  endfunction
+
+  // Register model
+  logic model_run = 1'b0;
+  logic model_refused = 1'b0;
+  logic [15:0] model_length = 16'd8192;
+  logic [5:0] model_coef [0:15];
+  logic [7:0] model_table [0:TABLE_ENTRIES-1];
+  bit table_written [0:TABLE_ENTRIES-1];
+  int window = 0;
+  int latency = 0;
+
+  initial begin
+    for (int i = 0; i < 16; i++) begin
+      model_coef[i] = '0;
+    end
+    for (int i = 0; i < TABLE_ENTRIES; i++) begin
+      model_table[i] = '0;
+      table_written[i] = 1'b0;
+    end
+  end
+
+  function automatic void model_core_reset();
+    model_run = 1'b0;
+    model_refused = 1'b0;
+    model_length = 16'd8192;
+    for (int i = 0; i < 16; i++) begin
+      model_coef[i] = '0;
+    end
+  endfunction
+
+  // TRD and TNB are entries 0 to 31, LEVEL 32 to 95; -1 for other addresses
+  function automatic int table_index(input logic [15:0] address);
+    logic [15:0] word;
+    word = address & 16'hFFFC;
+    if (word >= TRD && word < TRD + 16'h0080) begin
+      return int'((word - TRD) >> 2);
+    end
+    if (word >= LEVEL && word < LEVEL + 16'h0100) begin
+      return 32 + int'((word - LEVEL) >> 2);
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [15:0] table_address(input int index);
+    if (index < 32) begin
+      return TRD + 16'(4 * index);
+    end
+    return LEVEL + 16'(4 * (index - 32));
+  endfunction
+
+  function automatic bit idle_only(input logic [15:0] address);
+    logic [15:0] word;
+    word = address & 16'hFFFC;
+    return word == SEG_LEN || (word >= COEF && word < COEF + 16'h0040) || table_index(address) >= 0;
+  endfunction
+
+  // Expected read value and the bits that are compared; 0 where the model does not know it
+  function automatic bit model_read(input logic [15:0] address, input int busy, output logic [31:0] value,
+                                    output logic [31:0] mask);
+    logic [15:0] word;
+    int index;
+    word = address & 16'hFFFC;
+    index = table_index(address);
+    value = '0;
+    mask = '1;
+    if (word == CTRL) begin
+      value[0] = model_run;
+    end else if (word == STATUS) begin
+      value[1] = model_refused;
+      value[0] = busy == 1;
+      mask[0] = busy >= 0;
+    end else if (word == SEG_LEN) begin
+      value[15:0] = model_length;
+    end else if (word == PARAM) begin
+      value = 32'(window);
+      return window != 0;
+    end else if (word >= COEF && word < COEF + 16'h0040) begin
+      value[5:0] = model_coef[(word - COEF) >> 2];
+    end else if (index >= 0) begin
+      value[7:0] = model_table[index];
+      return table_written[index];
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
+    logic [15:0] word;
+    int index;
+    word = address & 16'hFFFC;
+    index = table_index(address);
+    if (word == CTRL) begin
+      model_run = data[0];
+    end else if (word == STATUS) begin
+      if (data[1]) begin
+        model_refused = 1'b0;
+      end
+    end else if (word == SEG_LEN) begin
+      model_length = data[15:0];
+    end else if (word >= COEF && word < COEF + 16'h0040) begin
+      model_coef[(word - COEF) >> 2] = data[5:0];
+    end else if (index >= 0) begin
+      model_table[index] = data[7:0];
+      table_written[index] = 1'b1;
+    end
+  endfunction
+
+  // Register-port driver state
+  localparam int DRIVER_IDLE = 0;
+  localparam int DRIVER_WAIT_ACK = 1;
+  localparam int DRIVER_WAIT_RELEASE = 2;
+
+  int access_timeout = 200;
+  bit access_pending = 1'b0;
+  bit access_write = 1'b0;
+  logic [15:0] access_address = '0;
+  logic [31:0] access_data = '0;
+  int access_busy = -1;
+  logic [31:0] access_result = '0;
+  int driver_state = DRIVER_IDLE;
+  int driver_waited = 0;
+  int start_rises = 0;
+  bit start_core_down = 1'b0;
+  int start_core_exits = 0;
+  longint start_edge = 0;
+  int accesses_started = 0;
+  int accesses_done = 0;
+  int accesses_dropped = 0;
+  int dropped_acknowledged = 0;
+  int under_way_at_core_reset = 0;
+  int accesses_held = 0;
+
+  // Core domain state as the interface defines it
+  longint core_edge = 0;
+  int core_state = 0;
+  bit core_exit_known = 1'b0;
+  longint core_exit_edge = 0;
+  bit core_powered = 1'b0;
+  int core_entries = 0;
+  int core_exits = 0;
+  realtime core_exit_time = 0.0;
+  longint core_exit_cfg_edge = 0;
+  realtime core_rise_time = -1.0;
+
+  function automatic bit core_down();
+    return !core_powered || core_state == 2;
+  endfunction
+
+  // Soft-read traffic
+  bit source_on = 1'b0;
+  bit source_offer = 1'b0;
+  bit source_restart = 1'b0;
+  int source_beat = 0;
+  int segment_cells = 1;
+  bit sr_fire = 1'b0;
+  bit accept_forbidden = 1'b1;
+  int outstanding = 0;
+  longint accepted_total = 0;
+  longint delivered_total = 0;
+  longint accept_edge [0:QUEUE_DEPTH-1];
+  int queue_head = 0;
+  bit llr_waiting = 1'b0;
+  bit core_unknown = 1'b0;
+  logic [239:0] llr_held = '0;
+
+  always @(posedge clk_core) begin
+    core_rise_time = $realtime;
+  end
+
+  // Core monitor
+  always @(posedge clk_core) begin
+    bit entering;
+    entering = 1'b0;
+    core_edge++;
+
+    // Core reset edges
+    if (core_state == 1) begin
+      core_state = 2;
+      entering = 1'b1;
+      core_entries++;
+      core_exit_known = 1'b0;
+    end else if (core_state == 0 && rst_core_n !== 1'b1) begin
+      core_state = 1;
+    end
+    if (core_state == 2) begin
+      if (rst_core_n !== 1'b1) begin
+        core_exit_known = 1'b0;
+      end else if (!core_exit_known) begin
+        core_exit_known = 1'b1;
+        core_exit_edge = core_edge + CORE_RESET_EXIT;
+      end
+    end
+
+    // The entry edge still samples the ports as they were before the reset
+    sr_fire = 1'b0;
+    if (core_state == 2 && !entering) begin
+      if (sr_ready !== 1'b0 || llr_valid !== 1'b0) begin
+        fail($sformatf("sr_ready %b llr_valid %b at core edge %0d, in the core reset", sr_ready, llr_valid,
+                       core_edge));
+      end
+    end else if (core_powered) begin
+      // One report for each stretch of unknown outputs
+      if (($isunknown(sr_ready) || $isunknown(llr_valid)) && !core_unknown) begin
+        fail($sformatf("sr_ready %b llr_valid %b unknown at core edge %0d", sr_ready, llr_valid, core_edge));
+      end
+      core_unknown = $isunknown(sr_ready) || $isunknown(llr_valid);
+
+      // LLR port
+      if (llr_waiting && (llr_valid !== 1'b1 || llr_data !== llr_held)) begin
+        fail($sformatf("offered LLR beat withdrawn or changed at core edge %0d", core_edge));
+      end
+      llr_waiting = 1'b0;
+      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
+        if (outstanding == 0) begin
+          fail($sformatf("LLR beat taken at core edge %0d with no soft read outstanding", core_edge));
+        end else begin
+          if (core_edge - 1 - accept_edge[queue_head % QUEUE_DEPTH] < longint'(latency)) begin
+            fail($sformatf("LLR beat at core edge %0d for a soft read accepted at edge %0d, under %0d cycles",
+                           core_edge, accept_edge[queue_head % QUEUE_DEPTH], latency));
+          end
+          queue_head++;
+          outstanding--;
+          delivered_total++;
+        end
+      end else if (llr_valid === 1'b1) begin
+        llr_waiting = 1'b1;
+        llr_held = llr_data;
+      end
+
+      // Soft-read port
+      if (sr_valid === 1'b1 && sr_ready === 1'b1) begin
+        if (accept_forbidden) begin
+          fail($sformatf("soft read accepted at core edge %0d while CTRL.run is 0", core_edge));
+        end
+        if (outstanding >= QUEUE_DEPTH) begin
+          fail("scoreboard overflow");
+          finish_run();
+        end
+        accept_edge[(queue_head + outstanding) % QUEUE_DEPTH] = core_edge;
+        sr_fire = 1'b1;
+        outstanding++;
+        accepted_total++;
+      end
+    end
+
+    // Everything in flight is discarded, and the source starts a wordline afresh
+    if (entering) begin
+      if (driver_state == DRIVER_WAIT_ACK) begin
+        under_way_at_core_reset++;
+      end
+      outstanding = 0;
+      llr_waiting = 1'b0;
+      source_restart = 1'b1;
+      accept_forbidden = 1'b1;
+      model_core_reset();
+    end
+
+    if (core_state == 2 && core_exit_known && core_edge == core_exit_edge) begin
+      core_state = 0;
+      core_powered = 1'b1;
+      core_exits++;
+      core_exit_time = $realtime;
+      core_exit_cfg_edge = cfg_edge;
+    end
+  end
+
+  // Soft-read source and LLR sink, driven between rising edges
+  always @(negedge clk_core) begin
+    if (source_restart) begin
+      source_restart = 1'b0;
+      source_offer = 1'b0;
+      source_beat = 0;
+    end else if (source_offer && sr_fire) begin
+      source_offer = 1'b0;
+      source_beat = (source_beat + 1) % segment_cells;
+    end
+    if (!source_offer && (source_beat != 0 || source_on) && !chance(10)) begin
+      source_offer = 1'b1;
+      sr_data = {random_word(), random_word(), random_word(), random_word()};
+    end
+    sr_valid = source_offer;
+    llr_ready = !chance(15);
+  end
+
+  // Register-domain state
+  longint cfg_edge = 0;
+  int cfg_state = 0;
+  bit cfg_exit_known = 1'b0;
+  longint cfg_exit_edge = 0;
+  longint cfg_last_exit = 0;
+  bit cfg_powered = 1'b0;
+  int cfg_entries = 0;
+  int cfg_exits = 0;
+  realtime cfg_rise_time = -1.0;
+  logic ack_sampled = 1'b0;
+  logic req_sampled = 1'b0;
+  logic [31:0] rdata_sampled = '0;
+  logic ack_previous = 1'b0;
+  logic req_previous = 1'b0;
+  logic [31:0] rdata_previous = '0;
+  int ack_rises = 0;
+  bit cfg_unknown = 1'b0;
+
+  always @(posedge clk_cfg) begin
+    cfg_rise_time = $realtime;
+  end
+
+  // Register-port monitor
+  always @(posedge clk_cfg) begin
+    bit entering;
+    entering = 1'b0;
+    cfg_edge++;
+    ack_previous = ack_sampled;
+    req_previous = req_sampled;
+    rdata_previous = rdata_sampled;
+    ack_sampled = cfg_ack;
+    req_sampled = cfg_req;
+    rdata_sampled = cfg_rdata;
+
+    if (cfg_state == 1) begin
+      cfg_state = 2;
+      entering = 1'b1;
+      cfg_entries++;
+      cfg_exit_known = 1'b0;
+    end else if (cfg_state == 0 && rst_cfg_n !== 1'b1) begin
+      cfg_state = 1;
+    end
+    if (cfg_state == 2) begin
+      if (rst_cfg_n !== 1'b1) begin
+        cfg_exit_known = 1'b0;
+      end else if (!cfg_exit_known) begin
+        cfg_exit_known = 1'b1;
+        cfg_exit_edge = cfg_edge + CFG_RESET_EXIT;
+      end
+    end
+
+    if (cfg_state == 2 && !entering) begin
+      if (cfg_ack !== 1'b0) begin
+        fail($sformatf("cfg_ack is %b at cfg edge %0d, in the register reset", cfg_ack, cfg_edge));
+      end
+    end else if (cfg_powered) begin
+      if ($isunknown(cfg_ack) && !cfg_unknown) begin
+        fail($sformatf("cfg_ack unknown at cfg edge %0d", cfg_edge));
+      end
+      cfg_unknown = $isunknown(cfg_ack);
+
+      // cfg_ack seen at this edge was set at the one before, so it answers the request sampled there
+      if (cfg_ack === 1'b1 && ack_previous !== 1'b1) begin
+        ack_rises++;
+        if (req_previous !== 1'b1) begin
+          fail($sformatf("cfg_ack rose at cfg edge %0d without a request", cfg_edge));
+        end
+        // An access held from power-up waits for the core domain's up flag to cross and for four
+        // quiet cycles after it.
+        if (driver_state == DRIVER_WAIT_ACK && start_core_down && start_core_exits == 0 &&
+            cfg_edge < core_exit_cfg_edge + CORE_FIRST_ACK) begin
+          fail($sformatf("access held from power-up acknowledged at cfg edge %0d, %0d edges after the core left reset",
+                         cfg_edge, cfg_edge - core_exit_cfg_edge));
+        end
+        if (cfg_edge < cfg_last_exit + CFG_FIRST_ACK) begin
+          fail($sformatf("cfg_ack high at cfg edge %0d, %0d edges after the register reset ended", cfg_edge,
+                         cfg_edge - cfg_last_exit));
+        end
+      end
+      if (cfg_ack !== 1'b1 && ack_previous === 1'b1 && req_previous === 1'b1) begin
+        fail($sformatf("cfg_ack fell at cfg edge %0d while cfg_req was still high", cfg_edge));
+      end
+      if (cfg_ack === 1'b1 && ack_previous === 1'b1 && cfg_rdata !== rdata_previous) begin
+        fail($sformatf("cfg_rdata changed at cfg edge %0d while cfg_ack was high", cfg_edge));
+      end
+    end
+
+    if (cfg_state == 2 && cfg_exit_known && cfg_edge == cfg_exit_edge) begin
+      cfg_state = 0;
+      cfg_powered = 1'b1;
+      cfg_exits++;
+      cfg_last_exit = cfg_edge;
+    end
+  end
+
+  // Control outputs move only at rising edges of their own clock, through every reset. Events at
+  // time 0 are the simulators' start values.
+  always @(cfg_ack) begin
+    if ($realtime > 0.0 && $realtime != cfg_rise_time) begin
+      fail($sformatf("cfg_ack changed to %b away from a rising edge of clk_cfg", cfg_ack));
+    end
+    if (cfg_powered && cfg_state != 2 && $isunknown(cfg_ack)) begin
+      fail("cfg_ack became unknown");
+    end
+  end
+
+  always @(sr_ready) begin
+    if ($realtime > 0.0 && $realtime != core_rise_time) begin
+      fail($sformatf("sr_ready changed to %b away from a rising edge of clk_core", sr_ready));
+    end
+    if (core_powered && $isunknown(sr_ready)) begin
+      fail("sr_ready became unknown");
+    end
+  end
+
+  always @(llr_valid) begin
+    if ($realtime > 0.0 && $realtime != core_rise_time) begin
+      fail($sformatf("llr_valid changed to %b away from a rising edge of clk_core", llr_valid));
+    end
+    if (core_powered && $isunknown(llr_valid)) begin
+      fail("llr_valid became unknown");
+    end
+  end
+
+  // Register-port driver
+  // A test posts one access at a time; the driver raises cfg_req at a falling edge of clk_cfg.
+  // When the register reset reaches the controller it drops the access and starts it again in the
+  // first cycle after the reset.
+  function automatic bit cfg_may_start();
+    return cfg_powered && cfg_state == 0 && rst_cfg_n === 1'b1;
+  endfunction
+
+  task automatic complete_access(input logic [31:0] data);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    access_result = data;
+    if (access_write) begin
+      if (idle_only(access_address) && (model_run || outstanding != 0 || source_beat != 0)) begin
+        fail($sformatf("bench error: idle-only write to 0x%04h while busy", access_address));
+      end
+      model_write(access_address, access_data);
+    end else if (model_read(access_address, access_busy, expected, mask)) begin
+      if ((data & mask) !== (expected & mask)) begin
+        fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", access_address, data, expected,
+                       mask));
+      end
+    end
+  endtask
+
+  always @(negedge clk_cfg) begin
+    if (driver_state != DRIVER_IDLE && cfg_state != 0) begin
+      if (ack_rises > start_rises + 1) begin
+        fail($sformatf("access to 0x%04h acknowledged %0d times before the register reset", access_address,
+                       ack_rises - start_rises));
+      end
+      if (driver_state == DRIVER_WAIT_RELEASE) begin
+        accesses_done++;
+        access_pending = 1'b0;
+      end else begin
+        accesses_dropped++;
+        if (ack_rises > start_rises) begin
+          dropped_acknowledged++;
+        end
+      end
+      driver_state = DRIVER_IDLE;
+      cfg_req = 1'b0;
+    end
+
+    if (driver_state == DRIVER_WAIT_ACK) begin
+      driver_waited++;
+      if (ack_sampled === 1'b1) begin
+        if (start_core_down && !(core_exits > start_core_exits && core_exit_time < cfg_rise_time)) begin
+          fail($sformatf("access to 0x%04h started while the core was in reset was acknowledged before it left",
+                         access_address));
+        end
+        if (start_core_down) begin
+          accesses_held++;
+        end
+        complete_access(rdata_sampled);
+        cfg_req = 1'b0;
+        cfg_we = random_word() % 2 == 0;
+        cfg_addr = 16'(random_word());
+        cfg_wdata = random_word();
+        driver_state = DRIVER_WAIT_RELEASE;
+        driver_waited = 0;
+      end else if (driver_waited > access_timeout) begin
+        fail($sformatf("no cfg_ack for the access to 0x%04h", access_address));
+        finish_run();
+      end
+    end else if (driver_state == DRIVER_WAIT_RELEASE) begin
+      driver_waited++;
+      if (ack_sampled === 1'b0) begin
+        if (ack_rises != start_rises + 1) begin
+          fail($sformatf("access to 0x%04h acknowledged %0d times", access_address, ack_rises - start_rises));
+        end
+        accesses_done++;
+        access_pending = 1'b0;
+        driver_state = DRIVER_IDLE;
+      end else if (driver_waited > 20) begin
+        fail($sformatf("cfg_ack stayed high after the request to 0x%04h fell", access_address));
+        finish_run();
+      end
+    end
+
+    // The request may rise again from the edge after cfg_ack is seen low
+    if (driver_state == DRIVER_IDLE && access_pending && cfg_may_start()) begin
+      cfg_we = access_write;
+      cfg_addr = access_address;
+      cfg_wdata = access_write ? access_data : random_word();
+      cfg_req = 1'b1;
+      start_rises = ack_rises;
+      start_core_down = core_down();
+      start_core_exits = core_exits;
+      start_edge = cfg_edge;
+      accesses_started++;
+      driver_state = DRIVER_WAIT_ACK;
+      driver_waited = 0;
+    end
+  end
+
+  task automatic cfg_post(input bit write, input logic [15:0] address, input logic [31:0] data,
+                          input int busy = -1);
+    while (access_pending) begin
+      @(posedge clk_cfg);
+    end
+    access_write = write;
+    access_address = address;
+    access_data = data;
+    access_busy = busy;
+    access_pending = 1'b1;
+  endtask
+
+  task automatic cfg_wait();
+    while (access_pending) begin
+      @(posedge clk_cfg);
+    end
+  endtask
+
+  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
+    cfg_post(1'b1, address, data);
+    cfg_wait();
+  endtask
+
+  // STATUS.busy is compared only where the caller gives it
+  task automatic cfg_check(input logic [15:0] address, input int busy = -1);
+    cfg_post(1'b0, address, random_word(), busy);
+    cfg_wait();
+  endtask
+
+  // Resets and waits
+  task automatic wait_core(input int cycles);
+    repeat (cycles) @(negedge clk_core);
+  endtask
+
+  task automatic wait_cfg(input int cycles);
+    repeat (cycles) @(negedge clk_cfg);
+  endtask
+
+  task automatic wait_powered();
+    while (!(core_powered && cfg_powered && core_state == 0 && cfg_state == 0)) begin
+      @(negedge clk_cfg);
+    end
+  endtask
+
+  // Register domain released first, both resets held for longer than two cycles of their clocks
+  task automatic power_up();
+    repeat (3) @(posedge clk_cfg);
+    @(negedge clk_cfg);
+    rst_cfg_n = 1'b1;
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    wait_powered();
+  endtask
+
+  task automatic core_reset(input int cycles);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    repeat (cycles) @(negedge clk_core);
+    rst_core_n = 1'b1;
+  endtask
+
+  // The pin moves 0.5 ns after a rising edge, away from the edges at which the bench samples and drives
+  task automatic cfg_reset(input int cycles);
+    @(posedge clk_cfg);
+    #(0.5);
+    rst_cfg_n = 1'b0;
+    repeat (cycles) @(posedge clk_cfg);
+    #(0.5);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  // Low pulses that fall between two rising edges and also miss the falling edges at which the
+  // bench drives, so no synchroniser and no bench process samples them
+  task automatic short_cfg_pulse();
+    int entries;
+    entries = cfg_entries;
+    @(posedge clk_cfg);
+    #(0.4);
+    rst_cfg_n = 1'b0;
+    #(1.2);
+    rst_cfg_n = 1'b1;
+    wait_cfg(2);
+    if (cfg_state != 0 || cfg_entries != entries) begin
+      fail("bench error: the short rst_cfg_n pulse was sampled");
+    end
+  endtask
+
+  task automatic short_core_pulse();
+    @(posedge clk_core);
+    #(0.1);
+    rst_core_n = 1'b0;
+    #(0.3);
+    rst_core_n = 1'b1;
+    wait_core(2);
+    if (core_state != 0) begin
+      fail("bench error: the short rst_core_n pulse was sampled");
+    end
+  endtask
+
+  // Start-up checks and configuration
+  task automatic check_resettable(input int busy);
+    cfg_check(CTRL);
+    cfg_check(STATUS, busy);
+    cfg_check(SEG_LEN);
+    for (int tile = 0; tile < 16; tile++) begin
+      cfg_check(COEF + 16'(4 * tile));
+    end
+  endtask
+
+  task automatic read_window();
+    cfg_check(PARAM);
+    window = int'(access_result);
+    if (access_result[31:5] !== '0 || window < 12 || window > 24) begin
+      fail($sformatf("PARAM reads 0x%08h", access_result));
+      finish_run();
+    end
+    latency = 4 * window + 12;
+    segment_cells = window;
+  endtask
+
+  task automatic after_power_up();
+    read_window();
+    check_resettable(0);
+  endtask
+
+  // A few table entries and coefficients with random values; SEG_LEN = W so that no segment pads
+  task automatic configure();
+    int index;
+    for (int i = 0; i < 6; i++) begin
+      index = random_range(0, TABLE_ENTRIES - 1);
+      cfg_write(table_address(index), random_word());
+    end
+    for (int i = 0; i < 3; i++) begin
+      cfg_write(COEF + 16'(4 * random_range(0, 15)), random_word());
+    end
+    cfg_write(SEG_LEN, {16'(random_word()), 16'(window)});
+    cfg_check(SEG_LEN);
+  endtask
+
+  task automatic start_stream();
+    accept_forbidden = 1'b0;
+    cfg_write(CTRL, random_word() | 32'h1);
+    source_on = 1'b1;
+  endtask
+
+  // Finish the current wordline, let every LLR beat leave and clear CTRL.run
+  task automatic stop_stream();
+    int waited;
+    source_on = 1'b0;
+    waited = 0;
+    while (source_offer || source_beat != 0 || outstanding != 0) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("%0d LLR beats never left", outstanding));
+        finish_run();
+      end
+    end
+    cfg_write(CTRL, random_word() & 32'hFFFF_FFFE);
+    accept_forbidden = 1'b1;
+    wait_core(2 * latency);
+    if (outstanding != 0) begin
+      fail($sformatf("%0d soft reads accepted after the stream stopped", outstanding));
+    end
+  endtask
+
+  // Every resettable register and every written table entry against the model
+  task automatic final_checks(input bit streamed);
+    if (model_run) begin
+      stop_stream();
+    end
+    check_resettable(0);
+    cfg_check(PARAM);
+    for (int i = 0; i < TABLE_ENTRIES; i++) begin
+      if (table_written[i]) begin
+        cfg_check(table_address(i));
+      end
+    end
+    if (access_pending || driver_state != DRIVER_IDLE) begin
+      fail("an access was left unfinished");
+    end
+    if (streamed && delivered_total == 0) begin
+      fail("no LLR beat left the block");
+    end
+    $display("%0d accesses started, %0d done, %0d dropped by a register reset (%0d of them acknowledged), %0d held through a core reset",
+             accesses_started, accesses_done, accesses_dropped, dropped_acknowledged, accesses_held);
+    $display("%0d accesses waiting for cfg_ack at a core reset entry", under_way_at_core_reset);
+    $display("%0d acknowledges, %0d soft reads accepted, %0d LLR beats taken, %0d core and %0d register resets",
+             ack_rises, accepted_total, delivered_total, core_entries, cfg_entries);
+    if (ack_rises != accesses_done + dropped_acknowledged) begin
+      fail($sformatf("%0d acknowledges for %0d accesses and %0d acknowledged ones that a register reset dropped",
+                     ack_rises, accesses_done, dropped_acknowledged));
+    end
+  endtask
+
+  // Runs
+
+  // The core leaves reset while the register domain's request flag has no value yet
+  task automatic test_order_core_first();
+    repeat (2) @(posedge clk_core);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    if (cfg_edge != 0) begin
+      fail("bench error: clk_cfg started before the core reset was released");
+    end
+    repeat (2) @(posedge clk_cfg);
+    @(negedge clk_cfg);
+    rst_cfg_n = 1'b1;
+    if (cfg_edge != 2) begin
+      fail("bench error: rst_cfg_n was not sampled low at exactly two clk_cfg edges");
+    end
+    wait_powered();
+    $display("core left reset at %0.3f ns, register domain at cfg edge %0d", core_exit_time, cfg_last_exit);
+    after_power_up();
+    configure();
+    start_stream();
+    wait_core(4 * latency);
+    final_checks(1'b1);
+  endtask
+
+  // The register domain leaves reset first and writes while the core is still in reset
+  task automatic test_order_cfg_first();
+    repeat (2) @(posedge clk_cfg);
+    @(negedge clk_cfg);
+    rst_cfg_n = 1'b1;
+    cfg_post(1'b1, SEG_LEN, random_word());
+    wait_cfg(12);
+    if (driver_state == DRIVER_IDLE || core_powered) begin
+      fail("bench error: the first write did not start while the core was in reset");
+    end
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    cfg_wait();
+    $display("write started at cfg edge %0d, register reset ended at edge %0d, core left reset at %0.3f ns",
+             start_edge, cfg_last_exit, core_exit_time);
+    cfg_check(SEG_LEN);
+    after_power_up();
+    configure();
+    start_stream();
+    wait_core(4 * latency);
+    final_checks(1'b1);
+  endtask
+
+  // clk_core starts at 2 us, and the controller writes in the first cycle after its own reset
+  task automatic test_late_core_clock();
+    access_timeout = 800;
+    cfg_post(1'b1, SEG_LEN, random_word());
+    #(100.0);
+    rst_cfg_n = 1'b1;
+    while (!(driver_state != DRIVER_IDLE)) begin
+      @(posedge clk_cfg);
+    end
+    $display("write started at %0.3f ns, cfg edge %0d; register reset ended at edge %0d", $realtime, start_edge,
+             cfg_last_exit);
+    if (start_edge != cfg_last_exit) begin
+      fail("bench error: the write did not start in the first cycle after the register reset");
+    end
+    repeat (2) @(posedge clk_core);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    cfg_wait();
+    $display("core left reset at %0.3f ns, write acknowledged by %0.3f ns", core_exit_time, $realtime);
+    access_timeout = 200;
+    cfg_check(SEG_LEN);
+    after_power_up();
+    configure();
+    start_stream();
+    wait_core(4 * latency);
+    final_checks(1'b1);
+  endtask
+
+  // Unsampled pulses on either reset pin at every phase of an access, idle and then in traffic
+  task automatic test_short_pulse();
+    logic [15:0] address;
+    bit write;
+    int offset;
+    power_up();
+    after_power_up();
+    configure();
+    for (int n = 0; n < 18; n++) begin
+      if (n == 9) begin
+        start_stream();
+      end
+      offset = n % 9;
+      write = n % 2 == 0;
+      if (n < 9) begin
+        address = n % 3 == 0 ? SEG_LEN : (n % 3 == 1 ? COEF + 16'(4 * random_range(0, 15))
+                                                    : table_address(random_range(0, TABLE_ENTRIES - 1)));
+      end else begin
+        // Idle-only registers would refuse a write while the stream runs, so the tables are only read
+        address = n % 3 == 0 ? CTRL : (n % 3 == 1 ? STATUS : table_address(random_range(0, TABLE_ENTRIES - 1)));
+        write = table_index(address) < 0;
+      end
+      fork
+        begin
+          if (address == SEG_LEN) begin
+            cfg_write(address, {16'(random_word()), 16'(window)});
+          end else if (address == CTRL) begin
+            cfg_write(address, random_word() | 32'h1);
+          end else if (address == STATUS) begin
+            cfg_write(address, random_word() | 32'h2);
+          end else if (write) begin
+            cfg_write(address, random_word());
+          end else begin
+            cfg_check(address);
+          end
+        end
+        begin
+          @(posedge cfg_req);
+          if (n % 3 != 1) begin
+            repeat (offset) @(posedge clk_cfg);
+            short_cfg_pulse();
+          end
+          if (n % 3 != 0) begin
+            repeat (3 * offset) @(posedge clk_core);
+            short_core_pulse();
+          end
+        end
+      join
+      cfg_check(address, n < 9 ? 0 : 1);
+    end
+    wait_core(2 * latency);
+    final_checks(1'b1);
+    if (core_entries != 1 || cfg_entries != 1) begin
+      fail($sformatf("%0d core and %0d register resets, expected only the power-up ones", core_entries,
+                     cfg_entries));
+    end
+  endtask
+
+  // Register resets of two to five cycles during and between accesses, idle and then in traffic
+  task automatic test_cfg_reset_alone();
+    logic [15:0] address;
+    logic [31:0] data;
+    int exits;
+    power_up();
+    after_power_up();
+    configure();
+    for (int n = 0; n < 8; n++) begin
+      if (n == 4) begin
+        start_stream();
+      end
+      exits = cfg_exits;
+      if (n % 4 == 3) begin
+        // No access under way; the next one is posted during the reset and starts in the first
+        // cycle after it
+        cfg_reset(2 + n % 4);
+        address = n < 4 ? COEF + 16'(4 * random_range(0, 15)) : CTRL;
+        cfg_post(1'b1, address, random_word() | 32'(n >= 4));
+        while (driver_state == DRIVER_IDLE) begin
+          @(posedge clk_cfg);
+        end
+        if (start_edge != cfg_last_exit || cfg_exits != exits + 1) begin
+          fail("bench error: the access after the register reset did not start in its first cycle");
+        end
+        cfg_wait();
+      end else begin
+        if (n < 4) begin
+          address = n % 2 == 0 ? table_address(random_range(0, TABLE_ENTRIES - 1)) : SEG_LEN;
+          data = address == SEG_LEN ? {16'(random_word()), 16'(window)} : random_word();
+        end else begin
+          address = n % 2 == 0 ? CTRL : STATUS;
+          data = address == CTRL ? random_word() | 32'h1 : random_word() | 32'h2;
+        end
+        fork
+          cfg_write(address, data);
+          begin
+            @(posedge cfg_req);
+            repeat (3 * n % 10) @(posedge clk_cfg);
+            cfg_reset(2 + n % 4);
+          end
+        join
+        while (cfg_exits == exits) begin
+          @(posedge clk_cfg);
+        end
+      end
+      cfg_check(address);
+      cfg_check(table_address(random_range(0, TABLE_ENTRIES - 1)));
+    end
+    final_checks(1'b1);
+    if (core_entries != 1) begin
+      fail($sformatf("%0d core resets, expected only the power-up one", core_entries));
+    end
+  endtask
+
+  // Core resets of two to seven cycles in traffic, with accesses under way, started during the
+  // reset and started in the first cycle after it
+  task automatic test_core_reset_alone();
+    int exits;
+    int index;
+    int held;
+    longint exit_cfg_edge;
+    power_up();
+    after_power_up();
+    configure();
+    start_stream();
+    for (int n = 0; n < 6; n++) begin
+      wait_core(random_range(20, 60));
+      exits = core_exits;
+      held = accesses_held;
+      index = random_range(0, TABLE_ENTRIES - 1);
+      if (n % 3 == 0) begin
+        // A table read under way when the pin falls
+        fork
+          cfg_check(table_address(index));
+          begin
+            @(posedge cfg_req);
+            repeat (n + 1) @(posedge clk_core);
+            core_reset(2 + n);
+          end
+        join
+        cfg_write(SEG_LEN, {16'(random_word()), 16'(window)});
+      end else if (n % 3 == 1) begin
+        // A table write started inside the reset waits for its end
+        fork
+          core_reset(2 + n);
+          begin
+            while (!(core_state == 2)) begin
+              @(negedge clk_cfg);
+            end
+            cfg_write(table_address((index + 7) % TABLE_ENTRIES), random_word());
+          end
+        join
+        if (accesses_held != held + 1) begin
+          fail("bench error: the write did not start inside the core reset");
+        end
+        cfg_write(SEG_LEN, {16'(random_word()), 16'(window)});
+      end else begin
+        // The controller writes in the first clk_cfg cycle after the core leaves reset
+        core_reset(2 + n);
+        while (core_exits == exits) begin
+          @(posedge clk_core);
+        end
+        exit_cfg_edge = cfg_edge;
+        cfg_write(SEG_LEN, {16'(random_word()), 16'(window)});
+        if (start_edge > exit_cfg_edge + 1) begin
+          fail("bench error: the write after the core reset did not start in its first clk_cfg cycle");
+        end
+      end
+      if (core_exits != exits + 1) begin
+        fail("bench error: the core reset was not seen exactly once");
+      end
+      cfg_check(CTRL);
+      cfg_check(STATUS, 0);
+      cfg_check(SEG_LEN);
+      cfg_check(COEF + 16'(4 * random_range(0, 15)));
+      cfg_check(table_address(index));
+      start_stream();
+    end
+    wait_core(2 * latency);
+    final_checks(1'b1);
+    if (cfg_entries != 1) begin
+      fail($sformatf("%0d register resets, expected only the power-up one", cfg_entries));
+    end
+  endtask
+
+  // Watchdog
+  initial begin
+    real limit_us;
+    string name;
+    name = "";
+    void'($value$plusargs("test=%s", name));
+    limit_us = name == "late_core_clock" ? 6.0 : 12.0;
+    void'($value$plusargs("watchdog_us=%f", limit_us));
+    #(limit_us * 1000.0);
+    fail($sformatf("watchdog: %s still running after %0.1f us", name, limit_us));
+    finish_run();
+  end
+
+  // Run selection
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "order_core_first";
+    end
+    random_state = random_state ^ (32'(test_name.len()) * 32'h9E37_79B9);
+    $display("icd_top_powerup_tb: test %s, clk_core period %0.3f ns", test_name, core_period);
+    case (test_name)
+      "order_core_first": test_order_core_first();
+      "order_cfg_first": test_order_cfg_first();
+      "late_core_clock": test_late_core_clock();
+      "short_pulse": test_short_pulse();
+      "cfg_reset_alone": test_cfg_reset_alone();
+      "core_reset_alone": test_core_reset_alone();
+      default: fail({"unknown test ", test_name});
+    endcase
+    $display("finished at %0.3f ns", $realtime);
+    finish_run();
+  end
+
+endmodule

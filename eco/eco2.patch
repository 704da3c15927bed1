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
diff -ruN a/tb/icd_top_powerup_tb.sv b/tb/icd_top_powerup_tb.sv
--- a/tb/icd_top_powerup_tb.sv
+++ b/tb/icd_top_powerup_tb.sv
@@ -37,12 +37,39 @@
   localparam int QUEUE_DEPTH = 256;
   localparam int TABLE_ENTRIES = 96;
 
+  // Unsampled pulses: positions across the pin's own clock period, and widths in ns that are
+  // cut short where the next rising edge would sample them
+  localparam int CFG_POSITIONS = 16;
+  localparam int CORE_POSITIONS = 8;
+  localparam int ACCESS_DELAYS = 12;
+  localparam int WIDTHS = 5;
+  localparam real CFG_WIDTHS [WIDTHS] = '{0.03, 0.2, 0.6, 1.4, 3.0};
+  localparam real CORE_WIDTHS [WIDTHS] = '{0.01, 0.05, 0.15, 0.4, 0.8};
+  localparam real CFG_MARGIN_NS = 0.05;
+  localparam real CORE_MARGIN_NS = 0.01;
+
+  // Outcome of a write to an idle-only register
+  localparam int OUTCOME_TAKEN = 0;
+  localparam int OUTCOME_REFUSED = 1;
+  localparam int OUTCOME_OPEN = 2;
+
   // Clocks
   logic clk_core = 1'b0;
   logic clk_cfg = 1'b0;
   real core_period = 1.111;
   real cfg_period = 4.0;
 
+  // A seed moves the traffic, the pulses and the phase of clk_cfg. Seed 0 keeps the values of
+  // the runs without one.
+  int unsigned seed = 0;
+
+  function automatic int unsigned seed_given();
+    int unsigned value;
+    value = 0;
+    void'($value$plusargs("seed=%d", value));
+    return value;
+  endfunction
+
   initial begin
     string name;
     name = "";
@@ -59,11 +86,15 @@
   initial begin
     string name;
     real phase;
+    int unsigned given;
     name = "";
     phase = CFG_PHASE_NS;
     void'($value$plusargs("test=%s", name));
+    given = seed_given();
     if (name == "order_core_first") begin
       phase = CFG_PHASE_CORE_FIRST_NS;
+    end else if (given != 0) begin
+      phase = 0.1 + 3.8 * ((real'(given % 1000) * 0.618034) - $floor(real'(given % 1000) * 0.618034));
     end
     #(phase);
     forever begin
@@ -279,6 +310,8 @@
   logic [15:0] access_address = '0;
   logic [31:0] access_data = '0;
   int access_busy = -1;
+  int access_outcome = OUTCOME_TAKEN;
+  bit access_compare = 1'b1;
   logic [31:0] access_result = '0;
   int driver_state = DRIVER_IDLE;
   int driver_waited = 0;
@@ -295,6 +328,7 @@
 
   // Core domain state as the interface defines it
   longint core_edge = 0;
+  int edge_entries = 0;
   int core_state = 0;
   bit core_exit_known = 1'b0;
   longint core_exit_edge = 0;
@@ -335,6 +369,7 @@
     bit entering;
     entering = 1'b0;
     core_edge++;
+    edge_entries = core_entries;
 
     // Core reset edges
     if (core_state == 1) begin
@@ -427,6 +462,183 @@
     end
   end
 
+  // Performs of each access
+  // The read-data register loads at every perform, read or write, so its loads count them. In
+  // RTL (POWERUP_RTL) that is the register file's perform term at the edge. A netlist
+  // (POWERUP_NETLIST) has no such net, so the load is taken at the gated clock pin of the
+  // register's bit 0, a quarter period after the edge. The level-table strobe of a LEVEL write
+  // is taken at the sixteen tile pins. With neither define the bench keeps to the ports, as
+  // sign-off's runs need, and counts nothing.
+  logic edge_perform = 1'b0;
+
+`ifdef POWERUP_NETLIST
+  `define POWERUP_COUNT
+  wire read_load = dut.\u_regfile.read_data[0]$_DFFE_PP_ .CLK ;
+`elsif POWERUP_RTL
+  `define POWERUP_COUNT
+  wire read_load = dut.u_regfile.perform;
+`else
+  wire read_load = 1'b0;
+`endif
+
+`ifdef POWERUP_COUNT
+  localparam bit PERFORMS_COUNTED = 1'b1;
+
+  // Tile t is u_tile_r_c with t = 4r + c
+  wire [15:0] tile_level_write = {
+    dut.u_tile_3_3.lt_we, dut.u_tile_3_2.lt_we, dut.u_tile_3_1.lt_we, dut.u_tile_3_0.lt_we,
+    dut.u_tile_2_3.lt_we, dut.u_tile_2_2.lt_we, dut.u_tile_2_1.lt_we, dut.u_tile_2_0.lt_we,
+    dut.u_tile_1_3.lt_we, dut.u_tile_1_2.lt_we, dut.u_tile_1_1.lt_we, dut.u_tile_1_0.lt_we,
+    dut.u_tile_0_3.lt_we, dut.u_tile_0_2.lt_we, dut.u_tile_0_1.lt_we, dut.u_tile_0_0.lt_we};
+  wire [95:0] tile_level_address = {
+    dut.u_tile_3_3.lt_addr, dut.u_tile_3_2.lt_addr, dut.u_tile_3_1.lt_addr, dut.u_tile_3_0.lt_addr,
+    dut.u_tile_2_3.lt_addr, dut.u_tile_2_2.lt_addr, dut.u_tile_2_1.lt_addr, dut.u_tile_2_0.lt_addr,
+    dut.u_tile_1_3.lt_addr, dut.u_tile_1_2.lt_addr, dut.u_tile_1_1.lt_addr, dut.u_tile_1_0.lt_addr,
+    dut.u_tile_0_3.lt_addr, dut.u_tile_0_2.lt_addr, dut.u_tile_0_1.lt_addr, dut.u_tile_0_0.lt_addr};
+  wire [127:0] tile_level_data = {
+    dut.u_tile_3_3.lt_data, dut.u_tile_3_2.lt_data, dut.u_tile_3_1.lt_data, dut.u_tile_3_0.lt_data,
+    dut.u_tile_2_3.lt_data, dut.u_tile_2_2.lt_data, dut.u_tile_2_1.lt_data, dut.u_tile_2_0.lt_data,
+    dut.u_tile_1_3.lt_data, dut.u_tile_1_2.lt_data, dut.u_tile_1_1.lt_data, dut.u_tile_1_0.lt_data,
+    dut.u_tile_0_3.lt_data, dut.u_tile_0_2.lt_data, dut.u_tile_0_1.lt_data, dut.u_tile_0_0.lt_data};
+`else
+  localparam bit PERFORMS_COUNTED = 1'b0;
+  wire [15:0] tile_level_write = '0;
+  wire [95:0] tile_level_address = '0;
+  wire [127:0] tile_level_data = '0;
+`endif
+
+  // The access that the controller started last, and what the core did for it
+  int counted_accesses = 0;
+  bit counted_closed = 1'b1;
+  bit counted_write = 1'b0;
+  logic [15:0] counted_address = '0;
+  logic [31:0] counted_data = '0;
+  int counted_outcome = OUTCOME_TAKEN;
+  int counted_performs = 0;
+  int counted_perform_entries = 0;
+  int counted_level_writes = 0;
+  bit counted_dropped = 1'b0;
+  int counted_drop_exits = 0;
+  int performs_total = 0;
+  int level_writes_total = 0;
+  bit perform_unknown = 1'b0;
+  bit level_unknown = 1'b0;
+
+  function automatic bit level_entry(input logic [15:0] address);
+    logic [15:0] word;
+    word = address & 16'hFFFC;
+    return word >= LEVEL && word < LEVEL + 16'h0100;
+  endfunction
+
+  function automatic string access_text();
+    if (counted_write) begin
+      return $sformatf("write to 0x%04h", counted_address);
+    end
+    return $sformatf("read of 0x%04h", counted_address);
+  endfunction
+
+  // A taken LEVEL write strobes every tile once for each perform, and nothing else strobes them.
+  // A refused write is performed but changes nothing.
+  task automatic count_close();
+    if (counted_closed || !PERFORMS_COUNTED) begin
+      counted_closed = 1'b1;
+      return;
+    end
+    counted_closed = 1'b1;
+    if (counted_write && level_entry(counted_address) && counted_outcome == OUTCOME_TAKEN) begin
+      if (counted_level_writes != counted_performs) begin
+        fail($sformatf("%s: %0d performs but %0d level-table writes at the tiles", access_text(),
+                       counted_performs, counted_level_writes));
+      end
+    end else if (counted_write && level_entry(counted_address) && counted_outcome == OUTCOME_OPEN) begin
+      if (counted_level_writes > counted_performs) begin
+        fail($sformatf("%s: %0d performs but %0d level-table writes at the tiles", access_text(),
+                       counted_performs, counted_level_writes));
+      end
+    end else if (counted_level_writes != 0) begin
+      fail($sformatf("%s: %0d level-table writes at the tiles, expected none", access_text(),
+                     counted_level_writes));
+    end
+  endtask
+
+  task automatic count_start();
+    count_close();
+    counted_accesses++;
+    counted_closed = 1'b0;
+    counted_write = access_write;
+    counted_address = access_address;
+    counted_data = access_data;
+    counted_outcome = access_write && idle_only(access_address) ? access_outcome : OUTCOME_TAKEN;
+    counted_performs = 0;
+    counted_level_writes = 0;
+    counted_dropped = 1'b0;
+  endtask
+
+  // Only a core reset between two performs of one access allows the second
+  task automatic count_perform(input int entries);
+    performs_total++;
+    if (counted_accesses == 0) begin
+      fail($sformatf("core performed an access at core edge %0d before the controller made one", core_edge));
+      return;
+    end
+    if (counted_performs > 0 && counted_perform_entries == entries) begin
+      fail($sformatf("%s performed again at core edge %0d (perform %0d of the access, no core reset between)",
+                     access_text(), core_edge, counted_performs + 1));
+    end
+    if (counted_dropped && cfg_exits > counted_drop_exits) begin
+      fail($sformatf("%s, dropped by a register reset, performed at core edge %0d after that reset ended",
+                     access_text(), core_edge));
+    end
+    counted_performs++;
+    counted_perform_entries = entries;
+  endtask
+
+  task automatic count_level_write();
+    level_writes_total++;
+    counted_level_writes++;
+    if (counted_accesses == 0 || !(counted_write && level_entry(counted_address))) begin
+      return;
+    end
+    for (int tile = 0; tile < 16; tile++) begin
+      if (tile_level_address[6 * tile +: 6] !== counted_address[7:2] ||
+          tile_level_data[8 * tile +: 8] !== counted_data[7:0]) begin
+        fail($sformatf("%s: tile %0d took entry %0d = 0x%02h", access_text(), tile,
+                       tile_level_address[6 * tile +: 6], tile_level_data[8 * tile +: 8]));
+      end
+    end
+  endtask
+
+  always @(posedge clk_core) begin
+    logic performed;
+    int entries;
+    edge_perform = read_load;
+    #(core_period / 4.0);
+    entries = edge_entries;
+`ifdef POWERUP_NETLIST
+    performed = read_load;
+`else
+    performed = edge_perform;
+`endif
+    if (performed === 1'b1) begin
+      count_perform(entries);
+    end
+    if (core_powered && core_state == 0) begin
+      if ($isunknown(performed) && !perform_unknown) begin
+        fail($sformatf("perform unknown at core edge %0d", core_edge));
+      end
+      perform_unknown = $isunknown(performed);
+      if ($isunknown(tile_level_write) && !level_unknown) begin
+        fail($sformatf("level-table strobe unknown at the tiles at core edge %0d", core_edge));
+      end
+      level_unknown = $isunknown(tile_level_write);
+    end
+    if (tile_level_write === '1) begin
+      count_level_write();
+    end else if (tile_level_write !== '0 && !$isunknown(tile_level_write)) begin
+      fail($sformatf("level-table write reached tiles %b at core edge %0d", tile_level_write, core_edge));
+    end
+  end
+
   // Soft-read source and LLR sink, driven between rising edges
   always @(negedge clk_core) begin
     if (source_restart) begin
@@ -541,6 +753,127 @@
     end
   end
 
+  // Register-port latency across unsampled pulses
+  // Without a pulse, an access whose cfg_req is first sampled high at clk_cfg edge R sets cfg_ack
+  // at edge max(R, P + 7) + 3, where P is the edge at which the previous access set cfg_ack. A
+  // pulse can delay an access only if it falls after edge P - 1 and before the access's own
+  // cfg_ack, and each such pulse adds at most its pin's bound, in clk_cfg cycles. An access
+  // without such a pulse must meet the timing exactly.
+  localparam int ACK_AFTER_START = 3;
+  localparam int START_AFTER_ACK = 7;
+
+  // One cycle of the rst_cfg_n bound is for an up flag that misses its set edge, which a
+  // simulation without timing never shows, so the sweeps reach 2 there and 4 on rst_core_n.
+  localparam int CFG_PULSE_DELAY = 3;
+  localparam int CORE_PULSE_DELAY = 4;
+  localparam int PULSE_HISTORY = 16;
+
+  bit latency_checked = 1'b0;
+  longint latency_edge = 0;
+  logic latency_req = 1'b0;
+  logic latency_ack = 1'b0;
+  longint request_edge = 0;
+  bit previous_known = 1'b0;
+  longint previous_ack_edge = 0;
+  longint cfg_pulse_edge [PULSE_HISTORY];
+  longint core_pulse_edge [PULSE_HISTORY];
+  int cfg_pulse_total = 0;
+  int core_pulse_total = 0;
+
+  // Largest extra delay and count of accesses, by the pins that pulsed: none, rst_cfg_n, rst_core_n, both
+  int extra_largest [4] = '{-1, -1, -1, -1};
+  int extra_accesses [4] = '{0, 0, 0, 0};
+
+  always @(negedge rst_cfg_n) begin
+    if (latency_checked && cfg_powered && cfg_state == 0) begin
+      cfg_pulse_edge[cfg_pulse_total % PULSE_HISTORY] = latency_edge;
+      cfg_pulse_total++;
+    end
+  end
+
+  always @(negedge rst_core_n) begin
+    if (latency_checked && core_powered && core_state == 0) begin
+      core_pulse_edge[core_pulse_total % PULSE_HISTORY] = latency_edge;
+      core_pulse_total++;
+    end
+  end
+
+  function automatic int pulses_between(input bit cfg_pin, input longint first, input longint last);
+    int total;
+    int count;
+    longint edge_number;
+    total = cfg_pin ? cfg_pulse_total : core_pulse_total;
+    count = 0;
+    for (int i = (total > PULSE_HISTORY ? total - PULSE_HISTORY : 0); i < total; i++) begin
+      edge_number = cfg_pin ? cfg_pulse_edge[i % PULSE_HISTORY] : core_pulse_edge[i % PULSE_HISTORY];
+      if (edge_number >= first && edge_number <= last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  always @(posedge clk_cfg) begin
+    longint ack_edge;
+    longint expected;
+    int cfg_count;
+    int core_count;
+    int allowed;
+    int extra;
+    int pins;
+    latency_edge++;
+    if (cfg_req === 1'b1 && latency_req !== 1'b1) begin
+      request_edge = latency_edge;
+    end
+    if (latency_checked && cfg_ack === 1'b1 && latency_ack !== 1'b1) begin
+      ack_edge = latency_edge - 1;
+      if (previous_known) begin
+        expected = request_edge > previous_ack_edge + START_AFTER_ACK ? request_edge : previous_ack_edge + START_AFTER_ACK;
+        expected += ACK_AFTER_START;
+        cfg_count = pulses_between(1'b1, previous_ack_edge - 1, ack_edge - 1);
+        core_count = pulses_between(1'b0, previous_ack_edge - 1, ack_edge - 1);
+        allowed = CFG_PULSE_DELAY * cfg_count + CORE_PULSE_DELAY * core_count;
+        extra = int'(ack_edge - expected);
+        pins = (cfg_count > 0 ? 1 : 0) + (core_count > 0 ? 2 : 0);
+        extra_accesses[pins]++;
+        if (extra > extra_largest[pins]) begin
+          extra_largest[pins] = extra;
+        end
+        if (extra < 0) begin
+          fail($sformatf("bench error: cfg_ack set at cfg edge %0d, %0d edges before the pulse-free timing",
+                         ack_edge, -extra));
+        end else if (extra > allowed) begin
+          fail($sformatf("cfg_ack set at cfg edge %0d, %0d edges after the pulse-free timing, with %0d rst_cfg_n and %0d rst_core_n pulses allowing %0d",
+                         ack_edge, extra, cfg_count, core_count, allowed));
+        end
+      end
+      previous_known = 1'b1;
+      previous_ack_edge = ack_edge;
+    end
+    if (!cfg_powered || !core_powered || cfg_state != 0 || core_state != 0) begin
+      previous_known = 1'b0;
+    end
+    latency_req = cfg_req;
+    latency_ack = cfg_ack;
+  end
+
+  task automatic latency_summary();
+    string counts;
+    string names [4];
+    names = '{"none", "rst_cfg_n", "rst_core_n", "both"};
+    counts = "";
+    for (int pins = 0; pins < 4; pins++) begin
+      if (extra_accesses[pins] > 0) begin
+        counts = {counts, $sformatf(" %s %0d (%0d accesses)", names[pins], extra_largest[pins], extra_accesses[pins])};
+      end
+    end
+    $display("BENCH pulse delay %s: largest extra clk_cfg cycles to cfg_ack, by the pins that pulsed:%s; bounds %0d for rst_cfg_n and %0d for rst_core_n",
+             test_name, counts, CFG_PULSE_DELAY, CORE_PULSE_DELAY);
+    if (extra_accesses[1] + extra_accesses[2] + extra_accesses[3] == 0) begin
+      fail("bench error: no access was checked with a pulse in flight");
+    end
+  endtask
+
   // Control outputs move only at rising edges of their own clock, through every reset. Events at
   // time 0 are the simulators' start values.
   always @(cfg_ack) begin
@@ -582,11 +915,18 @@
     logic [31:0] expected;
     logic [31:0] mask;
     access_result = data;
-    if (access_write) begin
+    if (access_write && access_outcome == OUTCOME_REFUSED) begin
+      if (!model_run) begin
+        fail($sformatf("bench error: write to 0x%04h taken as refused while CTRL.run is 0", access_address));
+      end
+      model_refused = 1'b1;
+    end else if (access_write && access_outcome == OUTCOME_TAKEN) begin
       if (idle_only(access_address) && (model_run || outstanding != 0 || source_beat != 0)) begin
         fail($sformatf("bench error: idle-only write to 0x%04h while busy", access_address));
       end
       model_write(access_address, access_data);
+    end else if (access_write || !access_compare) begin
+      // The test judges the outcome itself
     end else if (model_read(access_address, access_busy, expected, mask)) begin
       if ((data & mask) !== (expected & mask)) begin
         fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", access_address, data, expected,
@@ -606,8 +946,13 @@
         access_pending = 1'b0;
       end else begin
         accesses_dropped++;
+        counted_dropped = 1'b1;
+        counted_drop_exits = cfg_exits;
         if (ack_rises > start_rises) begin
           dropped_acknowledged++;
+          if (PERFORMS_COUNTED && counted_performs == 0) begin
+            fail($sformatf("%s acknowledged before the register reset, and never performed", access_text()));
+          end
         end
       end
       driver_state = DRIVER_IDLE;
@@ -624,6 +969,9 @@
         if (start_core_down) begin
           accesses_held++;
         end
+        if (PERFORMS_COUNTED && counted_performs == 0) begin
+          fail($sformatf("%s acknowledged at cfg edge %0d and never performed", access_text(), cfg_edge));
+        end
         complete_access(rdata_sampled);
         cfg_req = 1'b0;
         cfg_we = random_word() % 2 == 0;
@@ -661,13 +1009,14 @@
       start_core_exits = core_exits;
       start_edge = cfg_edge;
       accesses_started++;
+      count_start();
       driver_state = DRIVER_WAIT_ACK;
       driver_waited = 0;
     end
   end
 
   task automatic cfg_post(input bit write, input logic [15:0] address, input logic [31:0] data,
-                          input int busy = -1);
+                          input int busy = -1, input int outcome = OUTCOME_TAKEN, input bit compare = 1'b1);
     while (access_pending) begin
       @(posedge clk_cfg);
     end
@@ -675,6 +1024,8 @@
     access_address = address;
     access_data = data;
     access_busy = busy;
+    access_outcome = outcome;
+    access_compare = compare;
     access_pending = 1'b1;
   endtask
 
@@ -765,6 +1116,112 @@
     end
   endtask
 
+  // Unsampled pulses at swept positions
+  // A pulse falls after a rising edge of its pin's clock and rises at least a margin before the
+  // next one, so the pin's synchroniser never samples it. Each pulse's fall is also placed in
+  // the other clock's period, in eighths, for the summary.
+  int unsigned pulse_state = 32'h2545_F491;
+  int cfg_pulses = 0;
+  int core_pulses = 0;
+  int pulse_positions [CFG_POSITIONS];
+  int pulse_phases [8];
+  real pulse_shortest = 1.0e9;
+  real pulse_longest = 0.0;
+
+  function automatic int unsigned pulse_word();
+    pulse_state ^= pulse_state << 13;
+    pulse_state ^= pulse_state >> 17;
+    pulse_state ^= pulse_state << 5;
+    return pulse_state;
+  endfunction
+
+  function automatic int pulse_range(input int low, input int high);
+    return low + int'(pulse_word() % int'(high - low + 1));
+  endfunction
+
+  function automatic real pulse_fraction();
+    return real'(pulse_word() % 1024) / 1024.0;
+  endfunction
+
+  function automatic void note_pulse(input int position, input real width, input real other_rise,
+                                     input real other_period);
+    int phase;
+    pulse_positions[position]++;
+    phase = int'($floor(($realtime - other_rise) / other_period * 8.0));
+    pulse_phases[phase < 0 ? 0 : (phase > 7 ? 7 : phase)]++;
+    if (width < pulse_shortest) begin
+      pulse_shortest = width;
+    end
+    if (width > pulse_longest) begin
+      pulse_longest = width;
+    end
+  endfunction
+
+  task automatic unsampled_cfg_pulse(input int position, input int width_index);
+    real start;
+    real width;
+    int entries;
+    entries = cfg_entries;
+    @(posedge clk_cfg);
+    start = CFG_MARGIN_NS + (cfg_period - 3.0 * CFG_MARGIN_NS) * (real'(position) + pulse_fraction()) /
+            real'(CFG_POSITIONS);
+    width = CFG_WIDTHS[width_index];
+    if (start + width > cfg_period - CFG_MARGIN_NS) begin
+      width = cfg_period - CFG_MARGIN_NS - start;
+    end
+    #(start);
+    rst_cfg_n = 1'b0;
+    cfg_pulses++;
+    note_pulse(position, width, core_rise_time, core_period);
+    #(width);
+    rst_cfg_n = 1'b1;
+    wait_cfg(2);
+    if (cfg_state != 0 || cfg_entries != entries) begin
+      fail("bench error: an unsampled rst_cfg_n pulse was sampled");
+    end
+  endtask
+
+  // Placed after the given number of clk_core edges that follow a clk_cfg edge
+  task automatic unsampled_core_pulse(input int position, input int width_index, input int core_edges);
+    real start;
+    real width;
+    int entries;
+    entries = core_entries;
+    @(posedge clk_cfg);
+    repeat (core_edges + 1) @(posedge clk_core);
+    start = CORE_MARGIN_NS + (core_period - 3.0 * CORE_MARGIN_NS) * (real'(position) + pulse_fraction()) /
+            real'(CORE_POSITIONS);
+    width = CORE_WIDTHS[width_index];
+    if (start + width > core_period - CORE_MARGIN_NS) begin
+      width = core_period - CORE_MARGIN_NS - start;
+    end
+    #(start);
+    rst_core_n = 1'b0;
+    core_pulses++;
+    note_pulse(position, width, cfg_rise_time, cfg_period);
+    #(width);
+    rst_core_n = 1'b1;
+    wait_core(2);
+    if (core_state != 0 || core_entries != entries) begin
+      fail("bench error: an unsampled rst_core_n pulse was sampled");
+    end
+  endtask
+
+  function automatic void pulse_summary(input string pin, input int positions);
+    string counts;
+    counts = "";
+    for (int i = 0; i < positions; i++) begin
+      counts = {counts, $sformatf(" %0d", pulse_positions[i])};
+    end
+    $display("%0d %s pulses of %0.3f to %0.3f ns; at the positions of the pin's clock period:%s", cfg_pulses + core_pulses,
+             pin, pulse_shortest, pulse_longest, counts);
+    counts = "";
+    for (int i = 0; i < 8; i++) begin
+      counts = {counts, $sformatf(" %0d", pulse_phases[i])};
+    end
+    $display("falling in each eighth of the other clock's period:%s", counts);
+  endfunction
+
   // Start-up checks and configuration
   task automatic check_resettable(input int busy);
     cfg_check(CTRL);
@@ -855,6 +1312,13 @@
     $display("%0d accesses waiting for cfg_ack at a core reset entry", under_way_at_core_reset);
     $display("%0d acknowledges, %0d soft reads accepted, %0d LLR beats taken, %0d core and %0d register resets",
              ack_rises, accepted_total, delivered_total, core_entries, cfg_entries);
+    count_close();
+    if (PERFORMS_COUNTED) begin
+      $display("%0d performs for %0d accesses started, %0d level-table writes at the tiles", performs_total,
+               counted_accesses, level_writes_total);
+    end else begin
+      $display("performs not counted: neither POWERUP_RTL nor POWERUP_NETLIST is defined");
+    end
     if (ack_rises != accesses_done + dropped_acknowledged) begin
       fail($sformatf("%0d acknowledges for %0d accesses and %0d acknowledged ones that a register reset dropped",
                      ack_rises, accesses_done, dropped_acknowledged));
@@ -995,6 +1459,157 @@
     end
   endtask
 
+  // Unsampled pulses on one reset pin, one for each access, at every pair of a delay from the
+  // request's rise (in clk_cfg edges) and a position in the pin's clock period. The accesses are
+  // reads and writes, idle and then in traffic, where the idle-only writes are refused.
+  task automatic test_pulse_sweep(input bit cfg_pin);
+    logic [15:0] address;
+    logic [31:0] data;
+    bit write;
+    int outcome;
+    int positions;
+    int kind;
+    power_up();
+    after_power_up();
+    configure();
+    positions = cfg_pin ? CFG_POSITIONS : CORE_POSITIONS;
+    for (int traffic = 0; traffic < 2; traffic++) begin
+      if (traffic == 1) begin
+        start_stream();
+      end
+      for (int n = 0; n < ACCESS_DELAYS * positions; n++) begin
+        kind = random_range(0, 6);
+        write = kind != 3 && kind != 4;
+        outcome = traffic == 1 && kind <= 2 ? OUTCOME_REFUSED : OUTCOME_TAKEN;
+        data = random_word();
+        case (kind)
+          0: begin
+            address = SEG_LEN;
+            data = {data[31:16], 16'(window)};
+          end
+          1: address = COEF + 16'(4 * random_range(0, 15));
+          2, 3: address = table_address(random_range(0, TABLE_ENTRIES - 1));
+          4: address = random_range(0, 1) == 0 ? STATUS : (traffic == 1 ? SEG_LEN : PARAM);
+          5: begin
+            address = CTRL;
+            data[0] = traffic == 1;
+          end
+          default: address = STATUS;
+        endcase
+        fork
+          begin
+            cfg_post(write, address, data, traffic, outcome);
+            cfg_wait();
+          end
+          begin
+            @(posedge cfg_req);
+            repeat (n % ACCESS_DELAYS) @(posedge clk_cfg);
+            if (cfg_pin) begin
+              unsampled_cfg_pulse((n / ACCESS_DELAYS) % positions, pulse_range(0, WIDTHS - 1));
+            end else begin
+              unsampled_core_pulse((n / ACCESS_DELAYS) % positions, pulse_range(0, WIDTHS - 1), pulse_range(0, 3));
+            end
+          end
+        join
+        if (write) begin
+          cfg_check(address, traffic);
+        end
+      end
+    end
+    final_checks(1'b1);
+    if (core_entries != 1 || cfg_entries != 1) begin
+      fail($sformatf("%0d core and %0d register resets, expected only the power-up ones", core_entries,
+                     cfg_entries));
+    end
+    pulse_summary(cfg_pin ? "rst_cfg_n" : "rst_core_n", positions);
+  endtask
+
+  // LEVEL writes that reach the core about when STATUS.busy falls at the end of a wordline, each
+  // with an unsampled rst_cfg_n pulse soon after the request rises. Either outcome is allowed,
+  // but only as a whole: refused (STATUS.refused set, the entry and the tiles untouched) or taken.
+  // A perform repeated after busy fell would take a write that the first perform refused.
+  task automatic test_busy_edge_write();
+    int index;
+    int threshold;
+    int strobes;
+    int refused_count;
+    int taken_count;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] value;
+    refused_count = 0;
+    taken_count = 0;
+    power_up();
+    after_power_up();
+    configure();
+    for (int attempt = 0; attempt < 24; attempt++) begin
+      index = 32 + random_range(0, 63);
+      if (!table_written[index]) begin
+        cfg_write(table_address(index), random_word());
+      end
+      cfg_write(STATUS, 32'h2);
+      start_stream();
+      wait_core(random_range(window, 3 * window));
+
+      // Stop after a whole wordline, then let the pipeline drain down to a few beats
+      source_on = 1'b0;
+      while (source_offer || source_beat != 0) begin
+        @(negedge clk_core);
+      end
+      cfg_write(CTRL, random_word() & 32'hFFFF_FFFE);
+      accept_forbidden = 1'b1;
+      threshold = random_range(0, 6);
+      while (outstanding > threshold) begin
+        @(negedge clk_core);
+      end
+      wait_core(random_range(0, 4));
+
+      data = random_word();
+      data[7:0] = model_table[index] ^ 8'(random_range(1, 255));
+      fork
+        begin
+          cfg_post(1'b1, table_address(index), data, -1, OUTCOME_OPEN);
+          cfg_wait();
+        end
+        begin
+          @(posedge cfg_req);
+          repeat (pulse_range(0, 2)) @(posedge clk_cfg);
+          unsampled_cfg_pulse(pulse_range(0, CFG_POSITIONS - 1), pulse_range(0, WIDTHS - 1));
+        end
+      join
+      wait_cfg(2);
+      strobes = counted_level_writes;
+      while (outstanding != 0) begin
+        @(negedge clk_core);
+      end
+      wait_core(8);
+      cfg_post(1'b0, STATUS, random_word(), -1, OUTCOME_TAKEN, 1'b0);
+      cfg_wait();
+      status = access_result;
+      cfg_post(1'b0, table_address(index), random_word(), -1, OUTCOME_TAKEN, 1'b0);
+      cfg_wait();
+      value = access_result;
+      if (status[1] === 1'b1 && value[7:0] === model_table[index] && (strobes == 0 || !PERFORMS_COUNTED)) begin
+        refused_count++;
+        model_refused = 1'b1;
+      end else if (status[1] === 1'b0 && value[7:0] === data[7:0] && (strobes == 1 || !PERFORMS_COUNTED)) begin
+        taken_count++;
+        model_table[index] = data[7:0];
+      end else begin
+        fail($sformatf("write of 0x%02h to LEVEL[%0d] as busy fell: STATUS.refused %b, the entry reads 0x%02h (was 0x%02h), %0d level-table writes at the tiles",
+                       data[7:0], index - 32, status[1], value[7:0], model_table[index], strobes));
+        model_refused = status[1];
+        model_table[index] = value[7:0];
+      end
+    end
+    final_checks(1'b1);
+    $display("%0d of the writes as busy fell were refused and %0d taken", refused_count, taken_count);
+    if (refused_count == 0 || taken_count == 0) begin
+      fail("bench error: the writes did not straddle the fall of STATUS.busy");
+    end
+    pulse_summary("rst_cfg_n", CFG_POSITIONS);
+  endtask
+
   // Register resets of two to five cycles during and between accesses, idle and then in traffic
   task automatic test_cfg_reset_alone();
     logic [15:0] address;
@@ -1128,6 +1743,9 @@
     name = "";
     void'($value$plusargs("test=%s", name));
     limit_us = name == "late_core_clock" ? 6.0 : 12.0;
+    if (name == "cfg_pulse_sweep" || name == "core_pulse_sweep" || name == "busy_edge_write") begin
+      limit_us = 60.0;
+    end
     void'($value$plusargs("watchdog_us=%f", limit_us));
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: %s still running after %0.1f us", name, limit_us));
@@ -1140,7 +1758,20 @@
       test_name = "order_core_first";
     end
     random_state = random_state ^ (32'(test_name.len()) * 32'h9E37_79B9);
-    $display("icd_top_powerup_tb: test %s, clk_core period %0.3f ns", test_name, core_period);
+    seed = seed_given();
+    if (seed != 0) begin
+      random_state ^= seed * 32'h85EB_CA6B;
+      pulse_state ^= seed * 32'hC2B2_AE35;
+      if (random_state == 0) begin
+        random_state = 32'h6C8E_9CF5;
+      end
+      if (pulse_state == 0) begin
+        pulse_state = 32'h2545_F491;
+      end
+    end
+    $display("icd_top_powerup_tb: test %s, clk_core period %0.3f ns, seed %0d", test_name, core_period, seed);
+    latency_checked = test_name == "cfg_pulse_sweep" || test_name == "core_pulse_sweep" || test_name == "short_pulse" ||
+                      test_name == "busy_edge_write";
     case (test_name)
       "order_core_first": test_order_core_first();
       "order_cfg_first": test_order_cfg_first();
@@ -1148,8 +1779,14 @@
       "short_pulse": test_short_pulse();
       "cfg_reset_alone": test_cfg_reset_alone();
       "core_reset_alone": test_core_reset_alone();
+      "cfg_pulse_sweep": test_pulse_sweep(1'b1);
+      "core_pulse_sweep": test_pulse_sweep(1'b0);
+      "busy_edge_write": test_busy_edge_write();
       default: fail({"unknown test ", test_name});
     endcase
+    if (latency_checked) begin
+      latency_summary();
+    end
     $display("finished at %0.3f ns", $realtime);
     finish_run();
   end

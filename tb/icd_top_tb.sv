// Self-checking testbench of icd_top
`timescale 1ns/1ps

module icd_top_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_WRITES = 256;
  localparam int QUEUE_DEPTH = 4096;
  localparam int MAX_WORDLINE_ENDS = 64;

  // Register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] SEG_LEN = 16'h0008;
  localparam logic [15:0] PARAM = 16'h000C;
  localparam logic [15:0] COEF = 16'h0040;
  localparam logic [15:0] TRD = 16'h0100;
  localparam logic [15:0] TNB = 16'h0140;
  localparam logic [15:0] LEVEL = 16'h0200;

  // Reset edges: a domain is in reset from the edge after the first one that samples its pin low,
  // until this many edges after the first edge that samples the pin high again.
  localparam int CORE_RESET_EXIT = 8;
  localparam int CFG_RESET_EXIT = 2;

  // After the register reset ends at edge R, done must be seen low at R+1 to R+4, the request rises at
  // R+5, done needs two edges through its synchroniser and cfg_ack one more, so the first edge that
  // can sample cfg_ack high is R+9.
  localparam int CFG_FIRST_ACK = 9;

  // Source and sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLDS = 2;
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_SWEEP = 2;
  localparam int GAP_DRAIN_SWEEP = 3;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  real core_period = 1.111;
  real cfg_period = 4.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.37);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // Device under test
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic sr_valid = 1'b0;
  logic sr_ready;
  logic [127:0] sr_data = '0;
  logic llr_valid;
  logic llr_ready = 1'b1;
  logic [239:0] llr_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [207:0] scan_in = '0;
  logic [207:0] scan_out;

  icd_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .sr_valid(sr_valid),
    .sr_ready(sr_ready),
    .sr_data(sr_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Result and failure reporting
  int errors = 0;
  string test_name = "";

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("icd_top_tb %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  // Pseudo-random numbers, the same in every simulator
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Test case data
  logic [31:0] case_info [0:6];
  logic [47:0] case_writes [0:MAX_WRITES-1];
  logic [127:0] case_reads [0:MAX_BEATS-1];
  logic [239:0] case_llrs [0:MAX_BEATS-1];
  int write_count = 0;
  int beat_count = 0;
  int segment_length = 1;
  int wordline_count = 1;
  int case_window = 0;

  localparam logic [127:0] READ_SENTINEL = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  localparam logic [239:0] LLR_SENTINEL = {15{16'hC3A5}};

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 7; i++) begin
      case_info[i] = 'x;
    end
    $readmemh({folder, "info.mem"}, case_info);
    if ($isunknown(case_info[6])) begin
      fail({"cannot read ", folder, "info.mem"});
      finish_run();
    end
    write_count = case_info[0];
    beat_count = case_info[1];
    wordline_count = case_info[3];
    case_window = case_info[4];
    segment_length = case_info[6];
    if (write_count < 1 || write_count > MAX_WRITES || beat_count < 1 || beat_count > MAX_BEATS
        || segment_length < 1 || beat_count != segment_length * wordline_count
        || case_info[5] != case_info[1] || case_info[2] != (segment_length & 32'hFFFF)) begin
      fail({"inconsistent ", folder, "info.mem"});
      finish_run();
    end
    case_reads[beat_count - 1] = READ_SENTINEL;
    case_llrs[beat_count - 1] = LLR_SENTINEL;
    $readmemh({folder, "config.mem"}, case_writes, 0, write_count - 1);
    $readmemh({folder, "sr.mem"}, case_reads, 0, beat_count - 1);
    $readmemh({folder, "llr.mem"}, case_llrs, 0, beat_count - 1);
    if ($isunknown(case_writes[write_count - 1]) || $isunknown(case_reads[beat_count - 1])
        || $isunknown(case_llrs[beat_count - 1])
        || case_reads[beat_count - 1] === READ_SENTINEL || case_llrs[beat_count - 1] === LLR_SENTINEL) begin
      fail({"short or unreadable vectors in ", folder});
      finish_run();
    end
    $display("case %s: %0d beats, SEG_LEN %0d, %0d wordlines, W %0d", name, beat_count, segment_length,
             wordline_count, case_window);
  endtask

  // Single-cell wordlines
  // With SEG_LEN = 1 every cell starts and ends its segment, so the forward metrics are the smallest
  // branch metric into each level, and the backward metrics are equal because only pads follow.
  // The LLRs then follow from the specification's formulas alone, for the configuration in the model.
  function automatic logic [14:0] single_cell_llrs(input int tile, input logic [7:0] codes);
    int read;
    int neighbour;
    int coefficient;
    int corrected;
    int metric [0:7];
    int distance;
    int one;
    int zero;
    int difference;
    logic [2:0] gray;
    logic [14:0] llrs;
    read = int'($signed(model_tables[codes[3:0]]));
    neighbour = int'($signed(model_tables[16 + codes[7:4]]));
    coefficient = int'($signed(model_coef[tile]));
    corrected = read - ((coefficient * neighbour) >>> 5);
    for (int level = 0; level < 8; level++) begin
      metric[level] = 63;
      for (int previous = 0; previous < 8; previous++) begin
        distance = corrected - int'($signed(model_tables[32 + 8 * previous + level]));
        if (distance < 0) begin
          distance = -distance;
        end
        if (distance < metric[level]) begin
          metric[level] = distance;
        end
      end
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      one = 256;
      zero = 256;
      for (int level = 0; level < 8; level++) begin
        gray = 3'(level ^ (level >> 1));
        if (gray[bit_index] && metric[level] < one) begin
          one = metric[level];
        end
        if (!gray[bit_index] && metric[level] < zero) begin
          zero = metric[level];
        end
      end
      difference = one - zero;
      if (difference > 15) begin
        difference = 15;
      end
      if (difference < -16) begin
        difference = -16;
      end
      llrs[5 * bit_index +: 5] = 5'(difference);
    end
    return llrs;
  endfunction

  task automatic make_single_cell_case(input int wordlines);
    for (int i = 0; i < 96; i++) begin
      if (!table_known[i]) begin
        fail("single-cell case needs every table entry written");
        finish_run();
      end
    end
    segment_length = 1;
    wordline_count = wordlines;
    beat_count = wordlines;
    for (int beat = 0; beat < wordlines; beat++) begin
      case_reads[beat] = {random_word(), random_word(), random_word(), random_word()};
      for (int tile = 0; tile < 16; tile++) begin
        case_llrs[beat][15 * tile +: 15] = single_cell_llrs(tile, case_reads[beat][8 * tile +: 8]);
      end
    end
    $display("single-cell case: %0d wordlines of one cell", wordlines);
  endtask

  // Register model
  logic ctrl_run = 1'b0;
  logic status_refused = 1'b0;
  logic [15:0] model_segment = 16'd8192;
  logic [5:0] model_coef [0:15];
  logic [7:0] model_tables [0:95];
  bit table_known [0:95];
  int window = 0;
  int latency = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      model_coef[i] = '0;
    end
    for (int i = 0; i < 96; i++) begin
      model_tables[i] = '0;
      table_known[i] = 1'b0;
    end
  end

  function automatic void model_core_reset();
    ctrl_run = 1'b0;
    status_refused = 1'b0;
    model_segment = 16'd8192;
    for (int i = 0; i < 16; i++) begin
      model_coef[i] = '0;
    end
  endfunction

  // Index into model_tables, or -1 for other addresses
  function automatic int table_index(input logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    if (word >= TRD && word < TRD + 16'h0080) begin
      return int'((word - TRD) >> 2);
    end
    if (word >= LEVEL && word < LEVEL + 16'h0100) begin
      return 32 + int'((word - LEVEL) >> 2);
    end
    return -1;
  endfunction

  function automatic bit idle_only(input logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    return word == SEG_LEN || (word >= COEF && word < COEF + 16'h0040) || table_index(address) >= 0;
  endfunction

  // Expected read value; returns 0 where the model does not know it (tables before their first write)
  function automatic bit model_read(input logic [15:0] address, input bit busy, output logic [31:0] value);
    logic [15:0] word;
    int index;
    word = address & 16'hFFFC;
    index = table_index(address);
    value = '0;
    if (word == CTRL) begin
      value = {31'b0, ctrl_run};
    end else if (word == STATUS) begin
      value = {30'b0, status_refused, busy};
    end else if (word == SEG_LEN) begin
      value = {16'b0, model_segment};
    end else if (word == PARAM) begin
      value = 32'(window);
    end else if (word >= COEF && word < COEF + 16'h0040) begin
      value = {26'b0, model_coef[(word - COEF) >> 2]};
    end else if (index >= 0) begin
      value = {24'b0, model_tables[index]};
      return table_known[index];
    end
    return 1'b1;
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data, input bit busy);
    logic [15:0] word;
    int index;
    word = address & 16'hFFFC;
    index = table_index(address);
    if (idle_only(address) && busy) begin
      status_refused = 1'b1;
    end else if (word == CTRL) begin
      ctrl_run = data[0];
    end else if (word == STATUS) begin
      if (data[1]) begin
        status_refused = 1'b0;
      end
    end else if (word == SEG_LEN) begin
      model_segment = data[15:0];
    end else if (word >= COEF && word < COEF + 16'h0040) begin
      model_coef[(word - COEF) >> 2] = data[5:0];
    end else if (index >= 0) begin
      model_tables[index] = data[7:0];
      table_known[index] = 1'b1;
    end
  endfunction

  // Scoreboard of accepted soft-read beats whose LLR beat has not left
  int queue_beat [0:QUEUE_DEPTH-1];
  longint queue_cycle [0:QUEUE_DEPTH-1];
  bit queue_clean [0:QUEUE_DEPTH-1];
  int queue_head = 0;
  int queue_tail = 0;

  function automatic int queue_count();
    return queue_tail - queue_head;
  endfunction

  function automatic bit model_busy();
    return ctrl_run || queue_count() != 0;
  endfunction

  // Core-side monitor state
  longint core_cycle = 0;
  int core_reset_state = 0;
  bit core_in_reset = 1'b1;
  bit core_exit_known = 1'b0;
  longint core_reset_entry = 0;
  longint core_reset_exit = 0;
  int core_reset_exits = 0;
  realtime core_exit_time = 0.0;
  realtime core_entry_time = 0.0;
  bit powered = 1'b0;
  bit accept_forbidden = 1'b1;
  bit sr_fire = 1'b0;
  int accepted_in_wordline = 0;
  longint accepted_total = 0;
  longint delivered_total = 0;
  bit llr_shown = 1'b0;
  longint llr_appear_cycle = 0;
  logic [239:0] llr_held = '0;
  bit clean = 1'b1;
  longint stall_cycles = 0;
  int latency_max = -1;
  int latency_checked = 0;
  longint last_progress = 0;
  longint wordline_end [0:MAX_WORDLINE_ENDS-1];
  int wordline_ends = 0;
  int steady = 0;
  int entries_checked = 0;

  // Soft-read source state
  bit source_offer = 1'b0;
  int source_wordline = 0;
  int source_beat = 0;
  int source_done = 0;
  int source_limit = 0;
  int source_gap = 0;
  bit source_pause = 1'b0;
  bit source_restart = 1'b0;
  int source_restart_wordline = 0;
  int source_index = 0;
  int source_gap_mode = GAP_NONE;
  int source_mid_percent = 0;
  int source_wordline_gap_max = 0;

  // LLR sink state
  int sink_mode = SINK_ALWAYS;
  int sink_percent = 0;
  int sink_low_left = 0;
  int hold_length = 1;
  int hold_phase = 0;
  int hold_spacing = 0;
  bit holds_done = 1'b0;

  // Core monitor
  always @(posedge clk_core) begin
    bit entering;
    bit checking_reset;
    bit stall;
    int beat;
    int age;
    entering = 1'b0;
    core_cycle++;

    // Core reset edges
    if (core_reset_state == 1) begin
      core_reset_state = 2;
      entering = 1'b1;
      core_reset_entry = core_cycle;
      core_entry_time = $realtime;
      core_exit_known = 1'b0;
    end else if (core_reset_state == 0 && rst_core_n !== 1'b1) begin
      core_reset_state = 1;
    end
    if (core_reset_state == 2) begin
      if (rst_core_n !== 1'b1) begin
        core_exit_known = 1'b0;
      end else if (!core_exit_known) begin
        core_exit_known = 1'b1;
        core_reset_exit = core_cycle + CORE_RESET_EXIT;
      end
    end
    checking_reset = core_reset_state == 2 && !entering;

    // The reset acts from the entry edge on, so that edge still shows the flow: sr_ready inside a
    // full-rate wordline, and llr_valid where a beat falls due
    if (entering && steady >= 2 && accepted_in_wordline != 0) begin
      entries_checked++;
      if (sr_ready !== 1'b1) begin
        fail($sformatf("sr_ready %b at core edge %0d, before the core reset takes effect", sr_ready, core_cycle));
      end
    end
    if (entering && queue_count() != 0 && !llr_shown && clean && queue_clean[queue_head % QUEUE_DEPTH]
        && queue_cycle[queue_head % QUEUE_DEPTH] + latency == core_cycle - 1) begin
      entries_checked++;
      if (llr_valid !== 1'b1) begin
        fail($sformatf("llr_valid %b at core edge %0d, before the core reset takes effect", llr_valid, core_cycle));
      end
    end
    if (sr_ready === 1'b1 && llr_ready === 1'b1 && sr_valid === 1'b1) begin
      steady++;
    end else begin
      steady = 0;
    end

    if (checking_reset) begin
      if (sr_ready !== 1'b0) begin
        fail($sformatf("sr_ready is %b at core edge %0d, in reset since edge %0d", sr_ready,
                       core_cycle, core_reset_entry));
      end
      if (llr_valid !== 1'b0) begin
        fail($sformatf("llr_valid is %b at core edge %0d, in reset since edge %0d", llr_valid,
                       core_cycle, core_reset_entry));
      end
      sr_fire = 1'b0;
    end else if (powered) begin
      if ($isunknown(sr_ready) || $isunknown(llr_valid)) begin
        fail($sformatf("sr_ready %b llr_valid %b unknown at core edge %0d", sr_ready, llr_valid, core_cycle));
      end

      // LLR port
      if (llr_valid === 1'b1) begin
        if (llr_shown) begin
          if (llr_data !== llr_held) begin
            fail($sformatf("llr_data changed while the beat waited for llr_ready (edge %0d)", core_cycle));
          end
        end else if (queue_count() == 0) begin
          fail($sformatf("llr beat offered at core edge %0d with no soft read outstanding", core_cycle));
        end else begin
          llr_shown = 1'b1;
          llr_appear_cycle = core_cycle - 1;
          age = int'(llr_appear_cycle - queue_cycle[queue_head % QUEUE_DEPTH]);
          if (queue_clean[queue_head % QUEUE_DEPTH] && clean) begin
            latency_checked++;
            if (age > latency_max) begin
              latency_max = age;
            end
            assert (age == latency)
            else fail($sformatf("beat %0d: latency %0d without a stall, expected %0d (offered from edge %0d)",
                                queue_beat[queue_head % QUEUE_DEPTH], age, latency, llr_appear_cycle));
          end else begin
            assert (age >= latency)
            else fail($sformatf("beat %0d: latency %0d, below %0d", queue_beat[queue_head % QUEUE_DEPTH],
                                age, latency));
          end
        end
        if (llr_ready === 1'b1) begin
          if (llr_shown) begin
            beat = queue_beat[queue_head % QUEUE_DEPTH];
            if (llr_data !== case_llrs[beat]) begin
              fail($sformatf("llr beat %0d (wordline %0d cell %0d) at core edge %0d:\n  got      %h\n  expected %h",
                             beat, beat / segment_length, beat % segment_length, core_cycle, llr_data,
                             case_llrs[beat]));
            end
            if (beat % segment_length == segment_length - 1 && wordline_ends < MAX_WORDLINE_ENDS) begin
              wordline_end[wordline_ends] = llr_appear_cycle;
              wordline_ends++;
            end
            queue_head++;
            delivered_total++;
          end
          llr_shown = 1'b0;
          last_progress = core_cycle;
        end else begin
          llr_held = llr_data;
        end
      end else if (llr_valid === 1'b0) begin
        if (llr_shown) begin
          fail($sformatf("llr_valid fell at core edge %0d before the beat was taken", core_cycle));
        end
        llr_shown = 1'b0;
      end

      // A stall: an offered LLR beat waits, or the source starves the block inside a wordline
      stall = (llr_valid !== 1'b0 && llr_ready !== 1'b1)
              || (sr_ready === 1'b1 && sr_valid !== 1'b1 && accepted_in_wordline != 0);
      if (stall) begin
        clean = 1'b0;
        stall_cycles++;
      end

      // Soft-read port
      sr_fire = sr_valid === 1'b1 && sr_ready === 1'b1;
      if (sr_fire) begin
        if (accept_forbidden) begin
          fail($sformatf("soft read accepted at core edge %0d while CTRL.run is 0", core_cycle));
        end
        if (queue_count() >= QUEUE_DEPTH) begin
          fail("scoreboard overflow");
          finish_run();
        end
        queue_beat[queue_tail % QUEUE_DEPTH] = source_index;
        queue_cycle[queue_tail % QUEUE_DEPTH] = core_cycle;
        queue_clean[queue_tail % QUEUE_DEPTH] = clean;
        queue_tail++;
        accepted_total++;
        accepted_in_wordline = (accepted_in_wordline + 1) % segment_length;
      end

      if (queue_count() == 0) begin
        last_progress = core_cycle;
        if (!stall) begin
          clean = 1'b1;
        end
      end
      if (core_cycle - last_progress > 3000) begin
        fail($sformatf("no LLR beat for 3000 cycles with %0d outstanding", queue_count()));
        finish_run();
      end
    end

    // Reset entry: everything in flight is discarded, and the source starts the next wordline afresh
    if (entering) begin
      queue_head = queue_tail;
      llr_shown = 1'b0;
      accepted_in_wordline = 0;
      accept_forbidden = 1'b1;
      core_in_reset = 1'b1;
      clean = 1'b1;
      source_restart = 1'b1;
      source_restart_wordline = (source_wordline + 1) % wordline_count;
      model_core_reset();
    end

    if (core_reset_state == 2 && core_exit_known && core_cycle == core_reset_exit) begin
      core_reset_state = 0;
      core_in_reset = 1'b0;
      core_reset_exits++;
      core_exit_time = $realtime;
      powered = 1'b1;
      last_progress = core_cycle;
    end
  end

  // Soft-read source and LLR sink, driven between rising edges
  function automatic int wordline_gap();
    if (source_gap_mode == GAP_SWEEP) begin
      return source_done % (2 * window + 1);
    end

    // Gaps from L - W to L + W: the next wordline arrives around the cycle in which the block drains
    if (source_gap_mode == GAP_DRAIN_SWEEP) begin
      return latency - window + source_done % (2 * window + 1);
    end
    if (source_gap_mode == GAP_RANDOM) begin
      if (chance(50)) begin
        return 0;
      end

      // Now and then let the block empty, so that the next beats show the fixed latency again
      if (chance(20)) begin
        return latency + random_range(1, window);
      end
      return random_range(1, source_wordline_gap_max);
    end
    return 0;
  endfunction

  function automatic int middle_gap();
    if (source_mid_percent == 0 || !chance(source_mid_percent)) begin
      return 0;
    end
    if (chance(60)) begin
      return 1;
    end
    if (chance(75)) begin
      return random_range(2, 4);
    end
    return random_range(5, 16);
  endfunction

  function automatic int head_phase();
    return (queue_beat[queue_head % QUEUE_DEPTH] % segment_length) % window;
  endfunction

  always @(negedge clk_core) begin
    logic held_ready;
    logic held_valid;
    logic [239:0] held_data;
    held_ready = sr_ready;
    held_valid = llr_valid;
    held_data = llr_data;

    // Source
    if (source_restart) begin
      source_restart = 1'b0;
      source_offer = 1'b0;
      source_beat = 0;
      source_wordline = source_restart_wordline;
      source_gap = 0;
    end else if (source_offer && sr_fire) begin
      source_offer = 1'b0;
      source_beat++;
      if (source_beat == segment_length) begin
        source_beat = 0;
        source_done++;
        source_wordline = (source_wordline + 1) % wordline_count;
        source_gap = wordline_gap();
      end else begin
        source_gap = middle_gap();
      end
    end
    if (!source_offer) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (!source_pause && (source_beat != 0 || source_done < source_limit)) begin
        source_offer = 1'b1;
      end
    end
    source_index = source_wordline * segment_length + source_beat;
    sr_valid = source_offer;
    sr_data = source_offer ? case_reads[source_index]
                           : {random_word(), random_word(), random_word(), random_word()};

    // Sink
    if (sink_low_left > 0) begin
      llr_ready = 1'b0;
      sink_low_left--;
    end else if (sink_mode == SINK_RANDOM && chance(sink_percent)) begin
      llr_ready = 1'b0;
      if (chance(50)) begin
        sink_low_left = 0;
      end else if (chance(70)) begin
        sink_low_left = random_range(1, 5);
      end else begin
        sink_low_left = random_range(6, 29);
      end
    end else if (sink_mode == SINK_HOLDS && !holds_done) begin
      llr_ready = 1'b1;
      if (hold_spacing > 0) begin
        hold_spacing--;
      end else if (queue_count() != 0 && head_phase() == hold_phase) begin
        // Hold for hold_length cycles, starting with the beat of this window phase next in line
        llr_ready = 1'b0;
        sink_low_left = hold_length - 1;
        hold_spacing = random_range(1, window);
        hold_phase++;
        if (hold_phase == window) begin
          hold_phase = 0;
          hold_length++;
          holds_done = hold_length > 20;
        end
      end
    end else begin
      llr_ready = 1'b1;
    end

    // Outputs come from flops, so new inputs must not move them before the next rising edge
    #(0.02);
    if (sr_ready !== held_ready || llr_valid !== held_valid || llr_data !== held_data) begin
      fail("a core output changed between rising edges");
    end
  end

  // Register-port monitor
  longint cfg_cycle = 0;
  int cfg_reset_state = 0;
  bit cfg_exit_known = 1'b0;
  longint cfg_reset_entry = 0;
  longint cfg_reset_exit = 0;
  int cfg_reset_exits = 0;
  bit cfg_in_reset = 1'b1;
  bit cfg_powered = 1'b0;
  logic ack_sampled = 1'b0;
  logic req_sampled = 1'b0;
  logic [31:0] rdata_sampled = '0;
  logic ack_previous = 1'b0;
  logic req_previous = 1'b0;
  logic [31:0] rdata_previous = '0;

  always @(posedge clk_cfg) begin
    bit entering;
    entering = 1'b0;
    cfg_cycle++;
    ack_previous = ack_sampled;
    req_previous = req_sampled;
    rdata_previous = rdata_sampled;
    ack_sampled = cfg_ack;
    req_sampled = cfg_req;
    rdata_sampled = cfg_rdata;

    if (cfg_reset_state == 1) begin
      cfg_reset_state = 2;
      entering = 1'b1;
      cfg_reset_entry = cfg_cycle;
      cfg_exit_known = 1'b0;
      cfg_in_reset = 1'b1;
    end else if (cfg_reset_state == 0 && rst_cfg_n !== 1'b1) begin
      cfg_reset_state = 1;
    end
    if (cfg_reset_state == 2) begin
      if (rst_cfg_n !== 1'b1) begin
        cfg_exit_known = 1'b0;
      end else if (!cfg_exit_known) begin
        cfg_exit_known = 1'b1;
        cfg_reset_exit = cfg_cycle + CFG_RESET_EXIT;
      end
    end

    if (cfg_reset_state == 2 && !entering) begin
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack is %b at cfg edge %0d, in reset since edge %0d", cfg_ack, cfg_cycle,
                       cfg_reset_entry));
      end
    end else if (cfg_powered && !entering) begin
      if ($isunknown(cfg_ack)) begin
        fail($sformatf("cfg_ack unknown at cfg edge %0d", cfg_cycle));
      end
      // cfg_ack seen at this edge was set at the previous one, so it answers the request sampled there
      if (cfg_ack === 1'b1 && ack_previous !== 1'b1 && req_previous !== 1'b1) begin
        fail($sformatf("cfg_ack rose at cfg edge %0d without a request", cfg_cycle));
      end
      if (cfg_ack === 1'b1 && cfg_reset_exits > 0 && cfg_cycle < cfg_reset_exit + CFG_FIRST_ACK) begin
        fail($sformatf("cfg_ack high at cfg edge %0d, %0d edges after the register reset ended at edge %0d",
                       cfg_cycle, cfg_cycle - cfg_reset_exit, cfg_reset_exit));
      end
      if (cfg_ack !== 1'b1 && ack_previous === 1'b1 && req_previous === 1'b1) begin
        fail($sformatf("cfg_ack fell at cfg edge %0d while cfg_req was still high", cfg_cycle));
      end
      if (cfg_ack === 1'b1 && ack_previous === 1'b1 && cfg_rdata !== rdata_previous) begin
        fail($sformatf("cfg_rdata changed at cfg edge %0d while cfg_ack was high", cfg_cycle));
      end
    end

    if (cfg_reset_state == 2 && cfg_exit_known && cfg_cycle == cfg_reset_exit) begin
      cfg_reset_state = 0;
      cfg_in_reset = 1'b0;
      cfg_reset_exits++;
      cfg_powered = 1'b1;
    end
  end

  // Register-port driver
  int access_timeout = 200;

  task automatic cfg_drive(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic held_ack;
    logic [31:0] held_rdata;
    held_ack = cfg_ack;
    held_rdata = cfg_rdata;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    #(0.02);
    if (cfg_ack !== held_ack || cfg_rdata !== held_rdata) begin
      fail("cfg_ack or cfg_rdata followed the request between rising edges");
    end
  endtask

  // One process performs every access: a test posts it, and the access starts at the next falling edge
  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    while (access_pending) begin
      @(posedge clk_cfg);
    end
    rdata = access_result;
  endtask

  always @(negedge clk_cfg) begin
    int waited;
    bit raised_in_reset;
    if (access_pending) begin
      raised_in_reset = core_in_reset && core_reset_state == 2;
      cfg_drive(access_write, access_address, access_data);
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
        if (waited > access_timeout) begin
          fail($sformatf("no cfg_ack for the access to 0x%04h", access_address));
          finish_run();
        end
      end while (cfg_ack !== 1'b1);
      access_result = cfg_rdata;
      if (raised_in_reset && (core_in_reset || $realtime <= core_exit_time)) begin
        fail($sformatf("access to 0x%04h raised during a core reset was acknowledged before the reset ended",
                       access_address));
      end
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_addr = 16'(random_word());
      cfg_wdata = random_word();
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
        if (waited > access_timeout) begin
          fail($sformatf("cfg_ack stayed high after the request to 0x%04h fell", access_address));
          finish_run();
        end
      end while (cfg_ack !== 1'b0);
      access_pending = 1'b0;
    end
  end

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    model_write(address, data, model_busy());
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'(random_word()), data);
  endtask

  // Read and compare with the model; STATUS.busy is compared only where the caller knows it
  task automatic cfg_check(input logic [15:0] address, input int busy = -1);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit known;
    cfg_read(address, data);
    known = model_read(address, busy == 1, expected);
    mask = '1;
    if ((address & 16'hFFFC) == STATUS && busy < 0) begin
      mask[0] = 1'b0;
    end
    if (known && (data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  // Start-up and configuration
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    while (!(core_reset_exits > 0 && cfg_reset_exits > 0)) begin
      @(negedge clk_core);
    end
  endtask

  task automatic read_window();
    logic [31:0] data;
    cfg_read(PARAM, data);
    window = int'(data[4:0]);
    latency = 4 * window + 12;
    if (data[31:5] !== '0 || window < 12 || window > 24) begin
      fail($sformatf("PARAM reads 0x%08h", data));
      finish_run();
    end
    if (window != case_window) begin
      fail($sformatf("PARAM gives W = %0d but the vectors were made for W = %0d", window, case_window));
      finish_run();
    end
    $display("W = %0d, L = %0d", window, latency);
  endtask

  // Write the case's registers: all of them, or only those that the core reset clears
  task automatic configure(input bit tables);
    logic [15:0] address;
    for (int i = 0; i < write_count; i++) begin
      address = case_writes[i][47:32];
      if (tables || table_index(address) < 0) begin
        cfg_write(address, case_writes[i][31:0]);
      end
    end
  endtask

  task automatic start_run();
    accept_forbidden = 1'b0;
    cfg_write(CTRL, 32'd1);
  endtask

  // Clear run, let the block drain and check that it reads idle
  task automatic stop_run();
    cfg_write(CTRL, 32'd0);
    while (!(queue_count() == 0 && !source_offer)) begin
      @(negedge clk_core);
    end
    repeat (12) @(negedge clk_core);
    cfg_check(STATUS, 0);
    accept_forbidden = 1'b1;
  endtask

  task automatic stream(input int wordlines);
    source_limit = source_done + wordlines;
  endtask

  task automatic wait_stream_done();
    while (!(source_done >= source_limit && source_beat == 0 && !source_offer && queue_count() == 0)) begin
      @(negedge clk_core);
    end
  endtask

  // Wait for the last LLR, then check that nothing more comes out
  task automatic finish_test();
    wait_stream_done();
    repeat (latency + 64) @(negedge clk_core);
    if (queue_count() != 0) begin
      fail($sformatf("%0d LLR beats never left", queue_count()));
    end
    $display("%0d soft-read beats accepted, %0d LLR beats checked, %0d with the fixed latency",
             accepted_total, delivered_total, latency_checked);
    if (delivered_total == 0) begin
      fail("no LLR beat was checked");
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Runs

  task automatic test_workload();
    load_case("top_workload");
    power_up();
    read_window();
    configure(1'b1);
    start_run();
    stream(wordline_count);
    finish_test();
    if (wordline_ends < 2) begin
      fail("fewer than two wordlines ended");
    end else begin
      $display("FIGURE wordline_cycles %0d", wordline_end[1] - wordline_end[0]);
    end
    if (latency_checked < beat_count) begin
      fail($sformatf("only %0d of %0d beats had their latency checked", latency_checked, beat_count));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE window_steps %0d", window);
  endtask

  task automatic test_stalls();
    load_case("top_short");
    power_up();
    read_window();
    configure(1'b1);
    source_gap_mode = GAP_RANDOM;
    source_wordline_gap_max = 2 * window;
    source_mid_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 20;
    start_run();
    stream(4 * wordline_count);
    finish_test();
    $display("%0d stall cycles", stall_cycles);
  endtask

  task automatic test_ready_hold();
    load_case("top_short");
    power_up();
    read_window();
    configure(1'b1);
    sink_mode = SINK_HOLDS;
    source_gap_mode = GAP_RANDOM;
    source_wordline_gap_max = 2 * window;
    start_run();
    source_limit = 1 << 30;
    while (!(holds_done)) begin
      @(negedge clk_core);
    end
    source_limit = source_done + 1;
    finish_test();
  endtask

  task automatic test_gaps();
    load_case("top_short");
    power_up();
    read_window();
    configure(1'b1);
    source_gap_mode = GAP_SWEEP;
    start_run();
    stream(2 * window + 2);
    wait_stream_done();
    stop_run();

    load_case("top_aligned");
    configure(1'b1);
    source_done = 0;
    source_limit = 0;
    source_wordline = 0;
    start_run();
    stream(2 * window + 2);
    wait_stream_done();
    stop_run();

    // The same sweep with single-cell wordlines, each followed by W - 1 pads
    make_single_cell_case(2 * window + 2);
    cfg_write(SEG_LEN, 32'd1);
    cfg_check(SEG_LEN);
    source_done = 0;
    source_limit = 0;
    source_wordline = 0;
    start_run();
    stream(wordline_count);
    finish_test();
    if (latency_checked != delivered_total) begin
      fail($sformatf("only %0d of %0d beats met no stall", latency_checked, delivered_total));
    end
  endtask

  task automatic test_core_reset();
    int lengths [0:5];
    bit during [0:5];
    int exits;
    int target;
    lengths = '{1, 2, 3, 10, 1, 10};
    during = '{0, 0, 0, 0, 1, 1};
    load_case("top_short");
    power_up();
    read_window();
    configure(1'b1);
    start_run();
    source_limit = 1 << 30;
    for (int n = 0; n < 6; n++) begin
      // Let a whole wordline through, then reset somewhere in the next one
      target = int'(delivered_total) + segment_length + random_range(0, segment_length);
      while (!(delivered_total >= target)) begin
        @(negedge clk_core);
      end
      wait_core(random_range(0, 7));
      exits = core_reset_exits;
      $display("core reset of %0d cycles at core edge %0d, %0d beats outstanding", lengths[n], core_cycle + 1,
               queue_count());
      if (during[n]) begin
        fork
          pulse_core_reset(lengths[n]);
          begin
            while (!(core_in_reset && core_reset_state == 2)) begin
              @(negedge clk_core);
            end
            cfg_check(SEG_LEN);
          end
        join
      end else begin
        pulse_core_reset(lengths[n]);
        while (!(core_reset_exits > exits)) begin
          @(posedge clk_core);
          #(0.01);
        end
        cfg_check(CTRL);
      end
      while (!(core_reset_exits > exits)) begin
        @(negedge clk_core);
      end
      cfg_check(STATUS, 0);
      cfg_check(SEG_LEN);
      cfg_check(COEF + 16'h0014);
      configure(1'b0);
      start_run();
    end
    target = int'(delivered_total) + segment_length;
    while (!(delivered_total >= target)) begin
      @(negedge clk_core);
    end
    source_limit = source_done + 1;
    finish_test();
    $display("%0d port checks at reset entry edges", entries_checked);
  endtask

  task automatic test_cfg_reset();
    int offset;
    int width;
    int entry;
    int exits;
    bit acked;
    bit dropped;
    logic [15:0] address;
    logic [31:0] expected;
    bit interrupted_write;
    load_case("top_short");
    power_up();
    read_window();
    configure(1'b1);
    start_run();
    source_limit = 1 << 30;
    wait_core(200);
    for (int n = 0; n < 36; n++) begin
      offset = n % 12;
      width = n < 12 ? 1 : (n < 24 ? 2 : 5);
      interrupted_write = n % 3 == 0;
      entry = random_range(0, 15);
      address = interrupted_write ? STATUS : TRD + 16'(4 * entry);
      exits = cfg_reset_exits;

      // An access under way when the register domain is reset; the controller drops it
      @(negedge clk_cfg);
      cfg_drive(interrupted_write, address, 32'h2);
      acked = 1'b0;
      dropped = 1'b0;
      for (int cycle = 0; cycle <= offset + width; cycle++) begin
        if (cycle == offset) begin
          rst_cfg_n = 1'b0;
          cfg_req = 1'b0;
        end
        if (cycle == offset + width) begin
          rst_cfg_n = 1'b1;
        end else begin
          @(posedge clk_cfg);
          if (cfg_req && !acked && cfg_ack === 1'b1) begin
            acked = 1'b1;
            if (!interrupted_write && model_read(address, 1'b1, expected) && cfg_rdata !== expected) begin
              fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", address, cfg_rdata, expected));
            end
          end
          @(negedge clk_cfg);
          if (acked && cfg_req && !dropped) begin
            cfg_req = 1'b0;
            dropped = 1'b1;
          end
        end
      end
      while (!(cfg_reset_exits > exits)) begin
        @(posedge clk_cfg);
        #(0.01);
      end

      // The controller starts again in the first cycle after the reset
      entry = (entry + 1 + random_range(0, 13)) % 16;
      cfg_check(TRD + 16'(4 * entry));
      cfg_check(LEVEL + 16'(4 * random_range(0, 63)));
      wait_core(random_range(0, 20));
    end
    cfg_check(CTRL);
    cfg_check(SEG_LEN);
    cfg_check(STATUS, 1);
    source_limit = source_done + 1;
    finish_test();
    if (latency_checked != delivered_total) begin
      fail($sformatf("only %0d of %0d beats kept the fixed latency", latency_checked, delivered_total));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] unmapped [0:11];
    int target;
    load_case("top_short");
    power_up();
    read_window();

    // Reset values
    cfg_check(CTRL);
    cfg_check(STATUS, 0);
    cfg_check(SEG_LEN);
    cfg_check(PARAM);
    for (int t = 0; t < 16; t++) begin
      cfg_check(COEF + 16'(4 * t));
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0010, 16'h003C, 16'h0080, 16'h00FC, 16'h0180, 16'h01FC, 16'h0300, 16'h0400,
                 16'h1200, 16'h8008, 16'hFF40, 16'hFFFC};
    for (int i = 0; i < 12; i++) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_check(unmapped[i]);
    end

    // Every register written with all ones, then with the case's values, and read back
    cfg_write(CTRL, 32'hFFFF_FFFE);
    cfg_check(CTRL);
    cfg_write(PARAM, 32'hFFFF_FFFF);
    cfg_write(STATUS, 32'hFFFF_FFFD);
    cfg_check(STATUS, 0);
    cfg_write(SEG_LEN, 32'hFFFF_0000 | 32'(segment_length + 1));
    cfg_check(SEG_LEN);
    for (int i = 0; i < write_count; i++) begin
      cfg_write(case_writes[i][47:32], ~case_writes[i][31:0]);
    end
    for (int i = 0; i < write_count; i++) begin
      cfg_check(case_writes[i][47:32]);
    end
    cfg_check(PARAM);
    configure(1'b1);

    // Address bits [1:0] are ignored
    cfg_check(SEG_LEN | 16'h3);
    cfg_check(LEVEL + 16'h0011);
    cfg_write(COEF + 16'h0006, case_writes[1][31:0]);
    cfg_check(COEF + 16'h0004);
    cfg_write(COEF + 16'h0004, case_writes[2][31:0]);
    cfg_check(COEF + 16'h0007);

    // Stream, and pause the input inside a wordline for idle-only writes while busy
    start_run();
    cfg_check(STATUS, 1);
    stream(2);
    target = int'(accepted_total) + segment_length + 9;
    while (!(accepted_total >= target)) begin
      @(negedge clk_core);
    end
    source_pause = 1'b1;
    cfg_write(SEG_LEN, 32'd5);
    cfg_check(STATUS, 1);
    cfg_check(SEG_LEN);
    cfg_write(COEF + 16'h0008, 32'h15);
    cfg_write(TRD + 16'h000C, 32'h5A);
    cfg_write(TNB + 16'h0010, 32'hA5);
    cfg_write(LEVEL + 16'h0014, 32'h33);
    cfg_check(COEF + 16'h0008);
    cfg_check(TRD + 16'h000C);
    cfg_check(TNB + 16'h0010);
    cfg_check(LEVEL + 16'h0014);
    cfg_write(STATUS, 32'h0);
    cfg_check(STATUS, 1);
    cfg_write(STATUS, 32'h2);
    cfg_check(STATUS, 1);
    cfg_write(SEG_LEN, 32'd8192);
    cfg_check(STATUS, 1);
    source_pause = 1'b0;
    wait_stream_done();

    // CTRL.run cleared in a wordline takes effect at its end
    cfg_check(STATUS, 1);
    source_limit = 1 << 30;
    target = int'(accepted_total) + 11;
    while (!(accepted_total >= target)) begin
      @(negedge clk_core);
    end
    source_pause = 1'b1;
    target = int'(accepted_total) + segment_length - accepted_in_wordline;
    accept_forbidden = 1'b0;
    cfg_write(CTRL, 32'd0);
    source_pause = 1'b0;
    while (!(accepted_total >= target)) begin
      @(negedge clk_core);
    end
    accept_forbidden = 1'b1;
    while (!(queue_count() == 0)) begin
      @(negedge clk_core);
    end
    wait_core(4 * window + 40);
    if (accepted_total != target || queue_count() != 0) begin
      fail($sformatf("%0d beats accepted after CTRL.run was cleared, expected %0d",
                     accepted_total, target));
    end
    cfg_check(STATUS, 0);
    cfg_check(CTRL);

    // Idle again: idle-only writes are performed
    cfg_write(SEG_LEN, 32'd5);
    cfg_check(SEG_LEN);
    cfg_write(SEG_LEN, 32'(segment_length));
    cfg_check(SEG_LEN);
    cfg_check(STATUS, 0);
    start_run();
    while (!(accepted_total >= target + 2 * segment_length)) begin
      @(negedge clk_core);
    end
    source_limit = source_done + 1;
    finish_test();
    cfg_check(STATUS, 1);
  endtask

  task automatic test_reset_during_access();
    int length;
    int entry;
    int other;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] ignored;
    bit write;
    load_case("top_short");
    power_up();
    read_window();
    configure(1'b1);
    for (int offset = 0; offset < 48; offset++) begin
      length = offset % 4 == 0 ? 1 : (offset % 4 == 1 ? 10 : (offset % 4 == 2 ? 2 : 40));
      write = offset % 3 != 2;
      entry = random_range(0, 63);
      address = LEVEL + 16'(4 * entry);
      value = {24'b0, 8'(random_word())};
      if (write) begin
        model_write(address, value, 1'b0);
      end
      fork
        begin
          if (write) begin
            cfg_access(1'b1, address, value, ignored);
          end else begin
            cfg_check(address);
          end
        end
        begin
          @(posedge cfg_req);
          repeat (offset) @(negedge clk_core);
          pulse_core_reset(length);
        end
      join

      // The next accesses must see their own data, not a late acknowledge of the one before
      other = (entry + random_range(1, 63)) % 64;
      cfg_check(LEVEL + 16'(4 * other));
      cfg_check(address);
      cfg_check(SEG_LEN);
    end
    while (!(!core_in_reset)) begin
      @(negedge clk_core);
    end

    // The tables must still give the case's results
    configure(1'b1);
    start_run();
    stream(wordline_count);
    finish_test();
  endtask

  // New coefficients and tables between wordlines, each set written while the block is idle
  task automatic test_reconfigure();
    int expected;
    expected = 0;
    for (int number = 1; number <= 3; number++) begin
      load_case($sformatf("top_reconfigure_%0d", number));
      expected += beat_count;
      if (number == 1) begin
        power_up();
        read_window();
      end
      configure(1'b1);
      source_done = 0;
      source_limit = 0;
      source_wordline = 0;
      if (number == 2) begin
        source_gap_mode = GAP_RANDOM;
        source_wordline_gap_max = 2 * window;
        source_mid_percent = 20;
        sink_mode = SINK_RANDOM;
        sink_percent = 20;
      end
      start_run();
      stream(wordline_count);
      wait_stream_done();
      stop_run();
      source_gap_mode = GAP_NONE;
      source_mid_percent = 0;
      sink_mode = SINK_ALWAYS;
    end
    finish_test();
    if (delivered_total != expected) begin
      fail($sformatf("%0d LLR beats checked over the three configurations, expected %0d", delivered_total,
                     expected));
    end
  endtask

  task automatic test_random_case(input string name);
    int checked;
    longint delivered;
    load_case(name);
    power_up();
    read_window();
    configure(1'b1);
    start_run();
    stream(wordline_count);
    wait_stream_done();
    if (latency_checked != delivered_total) begin
      fail($sformatf("only %0d of %0d beats kept the fixed latency", latency_checked, delivered_total));
    end
    source_gap_mode = GAP_RANDOM;
    source_wordline_gap_max = 2 * window;
    source_mid_percent = 25;
    sink_mode = SINK_RANDOM;
    sink_percent = 25;
    stream(3 * wordline_count);
    wait_stream_done();

    // Each wordline arriving near the end of the drain must still see the fixed latency
    source_gap_mode = GAP_DRAIN_SWEEP;
    source_mid_percent = 0;
    sink_mode = SINK_ALWAYS;
    checked = latency_checked;
    delivered = delivered_total;
    stream(2 * window + 1);
    finish_test();
    if (latency_checked - checked != delivered_total - delivered) begin
      fail($sformatf("only %0d of %0d beats after a drain kept the fixed latency", latency_checked - checked,
                     delivered_total - delivered));
    end
  endtask

  // Watchdog
  initial begin
    real limit_us;
    string name;
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload": limit_us = 50.0;
      "registers", "reset_during_access": limit_us = 40.0;
      default: limit_us = 30.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, limit_us));
    finish_run();
  end

  // Run selection
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("icd_top_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "ready_hold": test_ready_hold();
      "gaps": test_gaps();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "reset_during_access": test_reset_during_access();
      "extreme": test_random_case("top_extreme");
      "aligned": test_random_case("top_aligned");
      "reconfigure": test_reconfigure();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

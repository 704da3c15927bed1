// Self-checking testbench of icd_tile
`timescale 1ns/1ps

module icd_tile_tb;

  localparam int MAX_CELLS = 4096;
  localparam int QUEUE_DEPTH = 1024;
  localparam int WINDOW = icd_pkg::WINDOW;

  // An LLR leaves two cycles after the advance that completes it, which is the cell's own advance plus this
  localparam int COMPLETION = 4 * WINDOW + 5;

  // Clock
  logic clk_core = 1'b0;
  real core_period = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Device under test
  logic ctl_rst = 1'b1;
  logic ctl_adv = 1'b0;
  logic [9:0] cr_data = '0;
  logic cr_first = 1'b0;
  logic cr_last = 1'b0;
  logic cr_pad = 1'b0;
  logic lt_we = 1'b0;
  logic [5:0] lt_addr = '0;
  logic [7:0] lt_data = '0;
  logic [14:0] llr_data;
  logic llr_valid;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  icd_tile dut (
    .clk_core(clk_core),
    .ctl_rst(ctl_rst),
    .ctl_adv(ctl_adv),
    .cr_data(cr_data),
    .cr_first(cr_first),
    .cr_last(cr_last),
    .cr_pad(cr_pad),
    .lt_we(lt_we),
    .lt_addr(lt_addr),
    .lt_data(lt_data),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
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
      $error("icd_tile_tb %s failed", test_name);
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
  int unsigned random_state = 32'h1B873593;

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
  logic [31:0] case_info [0:3];
  logic [7:0] case_levels [0:63];
  logic [15:0] case_cells [0:MAX_CELLS-1];
  logic [15:0] case_llrs [0:MAX_CELLS-1];
  int llr_of_cell [0:MAX_CELLS-1];
  int cell_count = 0;
  int llr_count = 0;

  task automatic load_case(input string name);
    string folder;
    int llrs;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      case_info[i] = 'x;
    end
    $readmemh({folder, "info.mem"}, case_info);
    if ($isunknown(case_info[3])) begin
      fail({"cannot read ", folder, "info.mem"});
      finish_run();
    end
    cell_count = case_info[0];
    llr_count = case_info[1];
    if (cell_count < 1 || cell_count > MAX_CELLS || llr_count < 1 || llr_count > cell_count) begin
      fail({"inconsistent ", folder, "info.mem"});
      finish_run();
    end
    if (case_info[2] != WINDOW) begin
      fail($sformatf("the vectors were made for W = %0d, the tile has W = %0d", case_info[2], WINDOW));
      finish_run();
    end
    case_levels[63] = 'x;
    case_cells[cell_count - 1] = 16'hDEAD;
    case_llrs[llr_count - 1] = 16'hDEAD;
    $readmemh({folder, "level.mem"}, case_levels);
    $readmemh({folder, "cells.mem"}, case_cells, 0, cell_count - 1);
    $readmemh({folder, "llr.mem"}, case_llrs, 0, llr_count - 1);
    if ($isunknown(case_levels[63]) || case_cells[cell_count - 1] === 16'hDEAD
        || case_llrs[llr_count - 1] === 16'hDEAD) begin
      fail({"short or unreadable vectors in ", folder});
      finish_run();
    end

    // Each real cell's place in llr.mem
    llrs = 0;
    for (int i = 0; i < cell_count; i++) begin
      llr_of_cell[i] = llrs;
      if (!case_cells[i][12]) begin
        llrs++;
      end
    end
    if (llrs != llr_count || !case_cells[0][10]) begin
      fail({"cells.mem and llr.mem of ", folder, " disagree"});
      finish_run();
    end
    $display("case %s: %0d advances, %0d LLRs, %0d segments, W %0d", name, cell_count, llr_count, case_info[3],
             WINDOW);
  endtask

  // Cases built here, with a level table whose rows are all equal (E[p][c] = levels[c]). Every state
  // metric of a step, forward or backward, then differs from the others only by that cell's own branch
  // metric, so each cell's LLRs follow from its read alone.
  int levels [0:7];

  function automatic logic [15:0] independent_llrs(input int read);
    int metric [0:7];
    int ones;
    int zeros;
    int llr;
    logic [15:0] word;
    for (int c = 0; c < 8; c++) begin
      metric[c] = read > levels[c] ? read - levels[c] : levels[c] - read;
      if (metric[c] > 63) begin
        metric[c] = 63;
      end
    end
    word = '0;
    for (int k = 0; k < 3; k++) begin
      ones = 64;
      zeros = 64;
      for (int c = 0; c < 8; c++) begin
        if (((c ^ (c >> 1)) >> k) & 1) begin
          ones = metric[c] < ones ? metric[c] : ones;
        end else begin
          zeros = metric[c] < zeros ? metric[c] : zeros;
        end
      end
      llr = ones - zeros;
      llr = llr > 15 ? 15 : llr < -16 ? -16 : llr;
      word[5 * k +: 5] = 5'(llr);
    end
    return word;
  endfunction

  task automatic add_independent_cell(input int read, input bit first, input bit last);
    case_cells[cell_count] = {4'h0, last, first, 10'(read)};
    llr_of_cell[cell_count] = llr_count;
    case_llrs[llr_count] = independent_llrs(read);
    cell_count++;
    llr_count++;
  endtask

  // Directed pairs for the first table: a read at level 5 with level 4 close behind, then a read nearest
  // level 3 with level 6 second and the rest far off. The backward step over the second cell must pick
  // candidate 3 over candidate 6 for state 5, and a wrong pick moves the first cell's bit 0 LLR off -5.
  task automatic build_independent_case(input int segments, input int pair_percent, input int read_low,
                                        input int read_high);
    int length;
    cell_count = 0;
    llr_count = 0;
    for (int a = 0; a < 64; a++) begin
      case_levels[a] = 8'(levels[a % 8]);
    end
    for (int s = 0; s < segments; s++) begin
      length = random_range(1, 5 * WINDOW);
      for (int i = 0; i < length; i++) begin
        if (i + 1 < length && chance(pair_percent)) begin
          add_independent_cell(100, i == 0, 1'b0);
          i++;
          add_independent_cell(2, 1'b0, i + 1 == length);
        end else if (chance(3)) begin
          add_independent_cell(chance(50) ? -512 : 511, i == 0, i + 1 == length);
        end else begin
          add_independent_cell(random_range(read_low, read_high), i == 0, i + 1 == length);
        end
      end
      while (cell_count % WINDOW != 0) begin
        case_cells[cell_count] = 16'h1000;
        cell_count++;
      end
    end
    case_info[3] = segments;
    $display("case built here: %0d advances, %0d LLRs, %0d segments, levels %0d %0d %0d %0d %0d %0d %0d %0d",
             cell_count, llr_count, segments, levels[0], levels[1], levels[2], levels[3], levels[4], levels[5],
             levels[6], levels[7]);
  endtask

  // Scoreboard of advanced real cells whose LLR is due
  int queue_llr [0:QUEUE_DEPTH-1];
  longint queue_advance [0:QUEUE_DEPTH-1];
  int queue_head = 0;
  int queue_tail = 0;

  function automatic int queue_count();
    return queue_tail - queue_head;
  endfunction

  // Monitor state
  longint cycle = 0;
  longint advances = 0;
  bit advanced_1 = 1'b0;
  bit advanced_2 = 1'b0;
  longint advance_number_1 = 0;
  longint advance_number_2 = 0;
  bit reset_1 = 1'b0;
  bit reset_2 = 1'b0;
  bit started = 1'b0;
  int checked = 0;
  int presented_llr = 0;
  bit presenting_cell = 1'b0;

  // Sampled every rising edge; llr_valid at this edge belongs to the advance sampled two edges earlier
  always @(posedge clk_core) begin
    bit advancing;
    bit resetting;
    bit due;
    int index;
    cycle++;
    resetting = ctl_rst === 1'b1;
    advancing = ctl_adv === 1'b1 && !resetting;

    if (reset_2) begin
      if (llr_valid !== 1'b0) begin
        fail($sformatf("llr_valid is %b at edge %0d, two edges after ctl_rst was sampled high", llr_valid, cycle));
      end
    end else if (started) begin
      if ($isunknown(llr_valid)) begin
        fail($sformatf("llr_valid unknown at edge %0d", cycle));
      end
      due = 1'b0;
      if (advanced_2 && queue_count() != 0) begin
        if (queue_advance[queue_head % QUEUE_DEPTH] + COMPLETION < advance_number_2) begin
          fail($sformatf("LLR %0d never came out", queue_llr[queue_head % QUEUE_DEPTH]));
          queue_head++;
        end
        due = queue_count() != 0 && queue_advance[queue_head % QUEUE_DEPTH] + COMPLETION == advance_number_2;
      end
      if (llr_valid === 1'b1 && !due) begin
        fail($sformatf("llr_valid at edge %0d with no LLR due (%0d outstanding)", cycle, queue_count()));
      end else if (llr_valid !== 1'b1 && due) begin
        fail($sformatf("LLR %0d missing at edge %0d, %0d advances after its cell", queue_llr[queue_head % QUEUE_DEPTH],
                       cycle, COMPLETION + 2));
        queue_head++;
      end else if (due) begin
        index = queue_llr[queue_head % QUEUE_DEPTH];
        if (llr_data !== case_llrs[index]) begin
          fail($sformatf("LLR %0d at edge %0d: got %h, expected %h", index, cycle, llr_data, case_llrs[index]));
        end
        checked++;
        queue_head++;
      end
    end

    // Nothing advanced before a reset may come out after it
    if (reset_1) begin
      queue_head = queue_tail;
    end

    // A real cell's LLR is due a fixed number of advances later
    if (advancing) begin
      advances++;
      if (presenting_cell) begin
        if (queue_count() >= QUEUE_DEPTH) begin
          fail("scoreboard overflow");
          finish_run();
        end
        queue_llr[queue_tail % QUEUE_DEPTH] = presented_llr;
        queue_advance[queue_tail % QUEUE_DEPTH] = advances;
        queue_tail++;
      end
    end

    if (!resetting && reset_1) begin
      started = 1'b1;
    end

    advanced_2 = advanced_1;
    advance_number_2 = advance_number_1;
    advanced_1 = advancing;
    advance_number_1 = advances;
    reset_2 = reset_1;
    reset_1 = resetting;
  end

  // Stimulus, driven between rising edges
  int step = 0;
  int gap_percent = 0;

  task automatic idle_inputs();
    cr_data = 10'(random_word());
    cr_first = 1'(random_word());
    cr_last = 1'(random_word());
    cr_pad = 1'(random_word());
    presenting_cell = 1'b0;
  endtask

  task automatic hold_cycle();
    @(negedge clk_core);
    ctl_adv = 1'b0;
    lt_we = 1'b0;
    lt_addr = 6'(random_word());
    lt_data = 8'(random_word());
    idle_inputs();
  endtask

  task automatic advance_word(input logic [15:0] word, input int llr_index);
    @(negedge clk_core);
    ctl_adv = 1'b1;
    lt_we = 1'b0;
    lt_addr = 6'(random_word());
    lt_data = 8'(random_word());
    cr_data = word[9:0];
    cr_first = word[10];
    cr_last = word[11];
    cr_pad = word[12];
    presenting_cell = !word[12];
    presented_llr = llr_index;
    if (!ctl_rst) begin
      step = (step + 1) % WINDOW;
    end
  endtask

  task automatic random_gap();
    if (gap_percent != 0 && chance(gap_percent)) begin
      if (chance(60)) begin
        hold_cycle();
      end else if (chance(80)) begin
        repeat (random_range(2, 4)) hold_cycle();
      end else begin
        repeat (random_range(5, 24)) hold_cycle();
      end
    end
  endtask

  task automatic stream_cells(input int first, input int last);
    for (int i = first; i < last; i++) begin
      random_gap();
      advance_word(case_cells[i], llr_of_cell[i]);
    end
  endtask

  // Pads until every LLR is out, and on to a window boundary
  task automatic drain();
    int pads;
    pads = 0;
    while (queue_count() != 0 || step != 0) begin
      random_gap();
      advance_word(16'h1000, 0);
      pads++;
      if (pads > 8 * WINDOW) begin
        fail($sformatf("%0d LLRs still outstanding after %0d drain pads", queue_count(), pads));
        finish_run();
      end
    end
    repeat (3) hold_cycle();
  endtask

  task automatic load_levels();
    for (int a = 0; a < 64; a++) begin
      random_gap();
      @(negedge clk_core);
      ctl_adv = 1'b0;
      idle_inputs();
      lt_we = 1'b1;
      lt_addr = 6'(a);
      lt_data = case_levels[a];
    end
    repeat (2) hold_cycle();
  endtask

  task automatic tile_reset(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      ctl_rst = 1'b1;
      ctl_adv = 1'(chance(50));
      lt_we = 1'b0;
      lt_addr = 6'(random_word());
      lt_data = 8'(random_word());
      idle_inputs();
    end
    @(negedge clk_core);
    ctl_rst = 1'b0;
    ctl_adv = 1'b0;
    idle_inputs();
    step = 0;
  endtask

  task automatic power_up();
    tile_reset(3);
    repeat (2) hold_cycle();
  endtask

  // Start of each segment in cells.mem
  function automatic int segment_start(input int number);
    int found;
    found = 0;
    for (int i = 0; i < cell_count; i++) begin
      if (case_cells[i][10]) begin
        if (found == number) begin
          return i;
        end
        found++;
      end
    end
    return 0;
  endfunction

  task automatic finish_test();
    drain();
    repeat (4 * WINDOW + 16) hold_cycle();
    if (queue_count() != 0) begin
      fail($sformatf("%0d LLRs never came out", queue_count()));
    end
    if (checked == 0) begin
      fail("no LLR was checked");
    end
    $display("%0d advances, %0d LLRs checked", advances, checked);
  endtask

  // Runs

  task automatic test_case(input string name, input int percent);
    load_case(name);
    power_up();
    load_levels();
    gap_percent = percent;
    stream_cells(0, cell_count);
    finish_test();
    if (checked != llr_count) begin
      fail($sformatf("%0d LLRs checked, %0d expected", checked, llr_count));
    end
  endtask

  // A new level table after a drain
  task automatic test_reload();
    load_case("tile_stream");
    power_up();
    load_levels();
    gap_percent = 10;
    stream_cells(0, cell_count);
    drain();
    load_case("tile_typical");
    load_levels();
    stream_cells(0, cell_count);
    finish_test();
  endtask

  // A narrow level table and then its complement, with the same reads
  task automatic test_narrow();
    load_case("tile_narrow");
    power_up();
    load_levels();
    gap_percent = 20;
    stream_cells(0, cell_count);
    drain();
    load_case("tile_narrow_complement");
    load_levels();
    stream_cells(0, cell_count);
    finish_test();
    if (checked != 2 * llr_count) begin
      fail($sformatf("%0d LLRs checked, %0d expected", checked, 2 * llr_count));
    end
  endtask

  // Whole windows of pads between segments
  task automatic test_drain();
    int segments;
    int start;
    int next;
    load_case("tile_stream");
    power_up();
    load_levels();
    gap_percent = 10;
    segments = case_info[3];
    for (int s = 0; s < segments; s++) begin
      start = segment_start(s);
      next = s + 1 < segments ? segment_start(s + 1) : cell_count;
      stream_cells(start, next);
      for (int pad = 0; pad < (s % 6) * WINDOW; pad++) begin
        random_gap();
        advance_word(16'h1000, 0);
      end
    end
    finish_test();
  endtask

  // Level tables that ignore the previous level: a directed one, then random ones
  task automatic test_memoryless();
    int expected;
    levels = '{-60, -30, -45, 0, 105, 100, 10, 40};
    build_independent_case(6, 25, -80, 120);
    power_up();
    load_levels();
    gap_percent = 10;
    stream_cells(0, cell_count);
    expected = llr_count;
    for (int number = 0; number < 3; number++) begin
      drain();
      foreach (levels[c]) begin
        levels[c] = random_range(-64, 63);
      end
      build_independent_case(4, 0, -100, 100);
      load_levels();
      stream_cells(0, cell_count);
      expected += llr_count;
    end
    finish_test();
    if (checked != expected) begin
      fail($sformatf("%0d LLRs checked, %0d expected", checked, expected));
    end
  endtask

  // Tile resets in mid-stream, each followed by a fresh segment
  task automatic test_reset();
    int lengths [0:7];
    int segments;
    int segment;
    int start;
    int stop;
    lengths = '{1, 2, 5, 1, 3, 1, 2, 8};
    load_case("tile_stream");
    power_up();
    load_levels();
    gap_percent = 15;
    segments = case_info[3];
    for (int n = 0; n < 8; n++) begin
      segment = random_range(0, segments - 1);
      start = segment_start(segment);
      stop = start + random_range(2 * WINDOW, 8 * WINDOW);
      if (stop > cell_count) begin
        stop = cell_count;
      end
      // Pads only ever follow a whole segment
      if (n % 4 == 3) begin
        stop = segment + 1 < segments ? segment_start(segment + 1) : cell_count;
      end
      stream_cells(start, stop);
      if (n % 4 == 3) begin
        for (int pad = random_range(0, 4 * WINDOW); pad > 0; pad--) begin
          advance_word(16'h1000, 0);
        end
      end
      $display("tile reset of %0d cycles after %0d advances, %0d LLRs outstanding", lengths[n], advances,
               queue_count());
      tile_reset(lengths[n]);
      repeat (random_range(0, 3)) hold_cycle();
    end
    stream_cells(segment_start(segments - 1), cell_count);
    finish_test();
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 8.0;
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
    random_state = 32'h1B873593 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    $display("icd_tile_tb: test %s, seed %0d, W %0d, clk_core period %0.3f ns", test_name, seed, WINDOW,
             core_period);
    case (test_name)
      "stream": test_case("tile_stream", 0);
      "gaps": test_case("tile_stream", 30);
      "typical": test_case("tile_typical", 20);
      "reload": test_reload();
      "drain": test_drain();
      "narrow": test_narrow();
      "memoryless": test_memoryless();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

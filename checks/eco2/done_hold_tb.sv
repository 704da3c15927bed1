// Done flag of the register file against its reference model
`timescale 1ns/1ps

module icd_top_regfile_done_tb;

  // Every access writes LEVEL[0] while the datapath is idle, so the level-table strobe
  // shows each perform in its own cycle.
  localparam logic [15:0] LEVEL = 16'h0200;
  localparam int CYCLES = 4000;
  localparam int SHOWN = 10;

  // Stimulus rates, per thousand cycles
  localparam int FLAG_LOSS = 25;
  localparam int FLAG_WITH_REQUEST = 400;
  localparam int REQUEST_ABORT = 8;
  localparam int CORE_RESET = 8;
  localparam int LIVE_LOW = 4;

  // Clock
  logic clk_core = 1'b0;
  real period = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // Device under test
  logic core_reset_next = 1'b1;
  logic core_live = 1'b0;
  logic cfg_up = 1'b0;
  logic request = 1'b0;
  logic done;
  logic level_write;

  icd_top_regfile dut (
    .clk_core(clk_core),
    .core_reset_next(core_reset_next),
    .core_live(core_live),
    .cfg_up(cfg_up),
    .request(request),
    .access_write(1'b1),
    .access_address(LEVEL),
    .access_data(32'd0),
    .done(done),
    .read_data(),
    .mid_wordline(1'b0),
    .cells_in_flight(1'b0),
    .run(),
    .segment_length(),
    .coefficient(),
    .read_table(),
    .neighbour_table(),
    .level_write(level_write),
    .level_address(),
    .level_data()
  );

  // Coincidence counters
  localparam int HELD = 0;
  localparam int KEPT_HIGH = 1;
  localparam int KEPT_AT_FLAG = 2;
  localparam int KEPT_AT_LAST_COPY = 3;
  localparam int KEPT_AFTER_BLIP = 4;
  localparam int PERFORM_HELD = 5;
  localparam int RESET_HELD = 6;
  localparam int LIVE_LOW_DONE = 7;
  localparam int REQUEST_FLAG_LOW = 8;
  localparam int PERFORMS = 9;
  localparam int DONE_FALLS = 10;
  localparam int LOSS_HIGH = 11;
  localparam int LOSS_LOW = 15;
  localparam int COUNTERS = 19;

  int unsigned counts [COUNTERS];
  string names [COUNTERS] = '{
    "held edges",
    "held edges keeping done high",
    "kept at the first edge the flag is seen low",
    "kept at the edge before the last copy rises",
    "kept after a one-cycle flag loss",
    "performs during a hold",
    "core resets clearing a held done",
    "core_live low with done high",
    "requests rising while the flag is seen low",
    "performs",
    "done falls",
    "flag lost 1 cycle in an access, done high",
    "flag lost 2 cycles in an access, done high",
    "flag lost 3 cycles in an access, done high",
    "flag lost 4+ cycles in an access, done high",
    "flag lost 1 cycle in an access, done low",
    "flag lost 2 cycles in an access, done low",
    "flag lost 3 cycles in an access, done low",
    "flag lost 4+ cycles in an access, done low"
  };

  // Reference model
  logic up_meta;
  logic up_sync;
  logic [1:0] up_delay;
  logic request_meta;
  logic request_sync;
  logic reset_copy;
  logic expected;
  logic [4:0] seen_before;

  int edge_number = 0;
  int mismatches = 0;
  int defined_edges = 0;
  bit checking = 1'b0;
  logic request_before = 1'b0;
  int loss_length = 0;
  bit loss_done = 1'b0;
  bit loss_in_access = 1'b0;

  always @(posedge clk_core) begin
    logic reset_now;
    logic hold;
    logic perform;

    edge_number++;
    reset_now = reset_copy || !core_live;
    hold = !(up_sync && up_delay[0] && up_delay[1]);
    perform = request_sync && !expected && !reset_now;

    // The synchronisers and delay flops power up unknown and done has no value before a core
    // reset. We start comparing once four edges have sampled known inputs, which fills every
    // stage from cfg_up to the second delay copy, and the core reset has then cleared done.
    if ($isunknown({core_reset_next, core_live, cfg_up, request})) begin
      defined_edges = 0;
    end else begin
      defined_edges++;
    end
    if (!checking && defined_edges >= 4 && reset_now === 1'b1) begin
      checking = 1'b1;
    end

    if (checking) begin
      count_edge(reset_now, hold, perform);
    end

    // Perform, seen at the level-table strobe before the edge
    if (checking && level_write !== perform) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("ERROR at %0.3f ns, edge %0d: perform expected %b, level write seen %b (before the edge: flag %b, done %b, request %b, reset %b)",
                 $realtime, edge_number, perform, level_write, up_sync, expected, request_sync, reset_now);
      end
    end
    seen_before = {up_sync, up_delay, request_sync, reset_now};

    // Done flag
    if (reset_now) begin
      expected = 1'b0;
    end else if (!hold || perform) begin
      expected = perform || (expected && request_sync);
    end

    // Request synchroniser, cleared while the flag is seen low
    if (!up_sync) begin
      request_sync = 1'b0;
      request_meta = 1'b0;
    end else begin
      request_sync = request_meta;
      request_meta = request;
    end

    // Flag synchroniser and its delay copies
    up_delay = {up_delay[0], up_sync};
    up_sync = up_meta;
    up_meta = cfg_up;

    reset_copy = core_reset_next;
    request_before = request;
  end

  task automatic count_edge(input logic reset_now, input logic hold, input logic perform);
    if (hold && !reset_now) begin
      counts[HELD]++;
      if (expected && !request_sync) begin
        counts[KEPT_HIGH]++;
      end
      if (expected && !request_sync && !up_sync && up_delay == 2'b11) begin
        counts[KEPT_AT_FLAG]++;
      end
      if (expected && up_sync && up_delay == 2'b01) begin
        counts[KEPT_AT_LAST_COPY]++;
      end
      if (expected && up_sync && !up_delay[0]) begin
        counts[KEPT_AFTER_BLIP]++;
      end
    end
    if (perform && hold) begin
      counts[PERFORM_HELD]++;
    end
    if (reset_now && hold && expected) begin
      counts[RESET_HELD]++;
    end
    if (!core_live && expected) begin
      counts[LIVE_LOW_DONE]++;
    end
    if (request && !request_before && !up_sync) begin
      counts[REQUEST_FLAG_LOW]++;
    end
    if (perform) begin
      counts[PERFORMS]++;
    end
    if (expected && !perform && (reset_now || !hold && !request_sync)) begin
      counts[DONE_FALLS]++;
    end

    // Flag losses by length, as seen by the core
    if (!up_sync) begin
      if (loss_length == 0) begin
        loss_done = expected;
        loss_in_access = request || request_sync;
      end
      loss_length++;
    end else if (loss_length > 0) begin
      if (loss_in_access) begin
        counts[(loss_done ? LOSS_HIGH : LOSS_LOW) + (loss_length > 4 ? 3 : loss_length - 1)]++;
      end
      loss_length = 0;
    end
  endtask

  // Comparison of done
  always @(posedge clk_core) begin
    int number;
    logic want;
    logic [4:0] prior;
    #(period / 10.0);
    number = edge_number;
    want = expected;
    prior = seen_before;
    if (checking && done !== want) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("ERROR at %0.3f ns, edge %0d: done expected %b, seen %b (before the edge: flag %b, copies %b %b, request %b, reset %b)",
                 $realtime, number, want, done, prior[4], prior[2], prior[3], prior[1], prior[0]);
      end
    end
  end

  // Stimulus
  int flag_low_left = 0;
  bit flag_loss_next = 1'b0;
  int idle_left = 0;
  int done_cycles = 0;
  int done_wait = 0;
  int reset_left = 6;
  int live_low_left = 2;

  function automatic bit chance(input int per_thousand);
    return $urandom_range(999) < per_thousand;
  endfunction

  function automatic int loss_cycles();
    int draw;
    draw = $urandom_range(99);
    if (draw < 30) begin
      return 1;
    end else if (draw < 55) begin
      return 2;
    end else if (draw < 75) begin
      return 3;
    end
    return $urandom_range(9, 4);
  endfunction

  task automatic lose_flag();
    if (cfg_up) begin
      cfg_up = 1'b0;
      flag_low_left = loss_cycles();
    end
  endtask

  task automatic next_inputs();
    // Register-domain up flag
    if (!cfg_up) begin
      flag_low_left--;
      if (flag_low_left <= 0) begin
        cfg_up = 1'b1;
      end
    end else if (flag_loss_next || chance(FLAG_LOSS)) begin
      lose_flag();
    end
    flag_loss_next = 1'b0;

    // Request level, often moved in the same cycle as the flag or one cycle ahead of it
    if (!request) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        request = 1'b1;
        done_cycles = 0;
        done_wait = $urandom_range(3);
        if (chance(FLAG_WITH_REQUEST)) begin
          lose_flag();
        end
      end
    end else begin
      if (done) begin
        done_cycles++;
      end
      if (done_cycles > done_wait || chance(REQUEST_ABORT)) begin
        request = 1'b0;
        idle_left = $urandom_range(6);
        if (chance(FLAG_WITH_REQUEST)) begin
          lose_flag();
        end else if (chance(FLAG_WITH_REQUEST)) begin
          flag_loss_next = 1'b1;
        end
      end
    end

    // Core reset and core_live
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        core_reset_next = 1'b0;
      end
    end else if (chance(CORE_RESET)) begin
      core_reset_next = 1'b1;
      reset_left = $urandom_range(10, 1);
      if (live_low_left == 0 && $urandom_range(1)) begin
        core_live = 1'b0;
        live_low_left = $urandom_range(3, 1);
      end
    end
    if (live_low_left > 0) begin
      live_low_left--;
      if (live_low_left == 0) begin
        core_live = 1'b1;
      end
    end else if (chance(LIVE_LOW)) begin
      core_live = 1'b0;
      live_low_left = $urandom_range(2, 1);
    end
  endtask

  // Every input changes between 20 % and 80 % of the cycle after an edge, never at an edge,
  // so the model and the design sample the same values.
  initial begin
    string test;
    int unsigned seed;
    bit covered;

    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 32'd2654435761 + 32'd12345));

    if (test != "random") begin
      $display("unknown test %s", test);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (CYCLES) begin
      @(posedge clk_core);
      #(period * (0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0));
      next_inputs();
    end
    @(posedge clk_core);
    #(period / 2.0);

    covered = 1'b1;
    foreach (counts[index]) begin
      $display("count %0d, %s: %0d", index, names[index], counts[index]);
      if (counts[index] == 0) begin
        covered = 1'b0;
      end
    end
    $display("edges %0d, mismatches %0d", edge_number, mismatches);
    if (!checking) begin
      $display("the comparison never started");
    end
    if (!covered) begin
      $display("a coincidence above never occurred");
    end

    if (checking && covered && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

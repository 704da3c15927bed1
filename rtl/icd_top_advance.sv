// Global advance control.
// One advance moves the whole pipeline, top and tiles, by one cell or pad, and is given only
// while the output buffer has room for every beat still on its way. Inside a segment the
// advance waits for input. Between segments the top sends pads while the window step is not 0,
// and also at step 0 while a real cell's LLR has not yet reached the collection register, so
// each segment starts at step 0 and the last cells drain out when no input follows.
module icd_top_advance
  import icd_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset_next,

  input  logic room,
  input  logic head_valid,
  input  logic head_first,
  input  logic head_last,
  input  logic collected,
  input  logic holding,

  output logic advance,
  output logic take,
  output logic between_next,
  output logic step_zero_next,
  output logic step_last_next,
  output logic draining,

  output logic stage_valid,
  output logic stage_first,
  output logic stage_last,
  output logic stage_pad,

  output logic cells_in_flight
);

  localparam int STEP_WIDTH = STEP_BITS;

  // Up to 4W + 24 cells can be in flight, which fits seven bits for every W up to 24.
  localparam int PIPE_WIDTH = 7;

  logic [STEP_WIDTH-1:0] step;
  logic [STEP_WIDTH-1:0] step_next;
  logic                  in_segment;
  logic                  in_segment_next;
  logic [PIPE_WIDTH-1:0] pipe_count;
  logic [PIPE_WIDTH-1:0] pipe_count_next;
  logic                  pad;
  logic                  want;

  // Local copy of the core reset
  logic core_reset;

  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_next;
  end

  // Advance decision
  always_comb begin
    if (in_segment) begin
      want = head_valid;
      pad = 1'b0;
    end else if (step != '0) begin
      want = 1'b1;
      pad = 1'b1;
    end else if (head_valid) begin
      want = 1'b1;
      pad = 1'b0;
    end else begin
      want = pipe_count != '0;
      pad = 1'b1;
    end
  end

  assign advance = want && room && !core_reset;
  assign take = advance && !pad;

  // Window step and segment state
  always_comb begin
    step_next = step;
    if (advance) begin
      step_next = step == STEP_WIDTH'(WINDOW - 1) ? '0 : step + 1'b1;
    end
  end

  always_comb begin
    in_segment_next = in_segment;
    if (take && head_last) begin
      in_segment_next = 1'b0;
    end else if (take && head_first) begin
      in_segment_next = 1'b1;
    end
  end

  assign between_next = !in_segment_next;
  assign step_zero_next = step_next == '0;
  assign step_last_next = step_next == STEP_WIDTH'(WINDOW - 1);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      step <= '0;
      in_segment <= 1'b0;
    end else begin
      step <= step_next;
      in_segment <= in_segment_next;
    end
  end

  // Cells whose LLR has not reached the collection register
  always_comb begin
    pipe_count_next = pipe_count;
    if (take && !collected) begin
      pipe_count_next = pipe_count + 1'b1;
    end else if (collected && !take) begin
      pipe_count_next = pipe_count - 1'b1;
    end
  end

  assign draining = pipe_count != '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pipe_count <= '0;
    end else begin
      pipe_count <= pipe_count_next;
    end
  end

  // Cells whose LLR has not left the llr port
  // A cell is in the input buffer, between its take and the collection register, or in the
  // output buffer, and moves between them at one edge, so no late port input is needed here.
  assign cells_in_flight = head_valid || pipe_count != '0 || holding;

  // Tags of the port, translation and first multiplier stages
  logic [3:1] tag_valid;
  logic [3:1] tag_first;
  logic [3:1] tag_last;
  logic [3:1] tag_pad;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_pad <= '0;
    end else if (advance) begin
      tag_valid <= {tag_valid[2:1], 1'b1};
      tag_first <= {tag_first[2:1], take && head_first};
      tag_last <= {tag_last[2:1], take && head_last};
      tag_pad <= {tag_pad[2:1], pad};
    end
  end

  assign stage_valid = tag_valid[3];
  assign stage_first = tag_first[3];
  assign stage_last = tag_last[3];
  assign stage_pad = tag_pad[3];

  // The checks are judged only once the core reset has acted: from an arbitrary
  // power-up state the counters mean nothing before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !core_reset) begin
      assert (!(take && in_segment && head_first));
      assert (!(take && !in_segment && !head_first));
      assert (!(collected && pipe_count == '0));
    end
  end
`endif

endmodule

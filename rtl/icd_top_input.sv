// Soft-read input stage.
// Accepted beats wait in a two-entry buffer, so sr_ready is a register computed from the next
// state, and the head beat moves into the port register when the advance control takes a cell.
// A count of the cells still to come tags the first and last cell of each wordline. Once a last
// cell that needs pads is accepted, sr_ready stays low while the top pads to the window boundary,
// and rises in the last step of the window, so the next wordline's first cell enters at step 0.
module icd_top_input
  import icd_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                core_reset_next,
  input  logic                                core_live,

  input  logic                                sr_valid,
  input  logic [TILES*2*CODE_BITS-1:0]        sr_data,
  output logic                                sr_ready,

  input  logic                                run,
  input  logic [15:0]                         segment_length,

  input  logic                                take,
  input  logic                                between_next,
  input  logic                                step_zero_next,
  input  logic                                step_last_next,
  input  logic                                draining,

  output logic                                head_valid,
  output logic                                head_first,
  output logic                                head_last,
  output logic [TILES*2*CODE_BITS-1:0]        cell_codes,
  output logic                                mid_wordline
);

  localparam int BEAT_BITS = TILES * 2 * CODE_BITS;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(WINDOW - 1);

  logic [1:0][BEAT_BITS-1:0] entry_codes;
  logic [1:0]                entry_first;
  logic [1:0]                entry_last;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                count;
  logic                      accepted;
  logic                      arrived;
  logic [15:0]               remaining;
  logic                      counted_mid;
  logic [STEP_BITS-1:0]      counted_phase;
  logic                      counted_last;
  logic [STEP_BITS-1:0]      phase;
  logic                      at_last;
  logic                      closing;
  logic                      ready_q;

  // Local copy of the core reset
  logic core_reset;

  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_next;
  end

  assign accepted = sr_valid && ready_q;
  assign sr_ready = ready_q && core_live;

  // Wordline position
  // sr_valid arrives late, so the counted position takes in each beat one cycle after it is
  // accepted. The position after every accepted beat is the counted one, moved on by one beat
  // while arrived is high.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      arrived <= 1'b0;
    end else begin
      arrived <= accepted;
    end
  end

  assign counted_last = counted_mid ? remaining == 16'd0 : segment_length == 16'd1;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      remaining <= '0;
      counted_mid <= 1'b0;
      counted_phase <= '0;
    end else if (arrived) begin
      remaining <= counted_mid ? remaining - 16'd1 : segment_length - 16'd2;
      counted_mid <= !counted_last;
      counted_phase <= counted_last || counted_phase == LAST_STEP ? '0 : counted_phase + 1'b1;
    end
  end

  always_comb begin
    if (!arrived) begin
      mid_wordline = counted_mid;
      phase = counted_phase;
      at_last = counted_last;
    end else begin
      mid_wordline = !counted_last;
      phase = counted_last || counted_phase == LAST_STEP ? '0 : counted_phase + 1'b1;
      if (counted_last) begin
        at_last = segment_length == 16'd1;
      end else if (counted_mid) begin
        at_last = remaining == 16'd1;
      end else begin
        at_last = segment_length == 16'd2;
      end
    end
  end

  // Skid buffer
  // While sr_ready is high the entry under the write pointer is free, so it loads every cycle and
  // sr_valid, which arrives late, only moves the pointer.
  always_ff @(posedge clk_core) begin
    if (ready_q && !write_pointer) begin
      entry_codes[0] <= sr_data;
      entry_first[0] <= !mid_wordline;
      entry_last[0] <= at_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ready_q && write_pointer) begin
      entry_codes[1] <= sr_data;
      entry_first[1] <= !mid_wordline;
      entry_last[1] <= at_last;
    end
  end

  // Next state for both outcomes of sr_valid
  // Between segments a beat is taken only where its cell will not wait for the boundary: in the
  // last step of a window, at step 0 when a segment starts, or when the pipeline is idle. A last
  // cell that does not end a window is followed by pads.
  logic [1:0] count_accepted;
  logic [1:0] count_idle;
  logic       closing_accepted;
  logic       closing_idle;
  logic       allowed_accepted;
  logic       allowed_idle;
  logic       ready_accepted;
  logic       ready_idle;

  assign count_accepted = count + 2'd1 - {1'b0, take};
  assign count_idle = count - {1'b0, take};

  assign closing_idle = closing && !(take && head_last);
  assign closing_accepted = at_last && phase != LAST_STEP || closing_idle;

  // A beat just accepted still waits in the buffer, so only step 0 lets in another.
  assign allowed_accepted = step_zero_next;
  assign allowed_idle = step_zero_next && (count_idle != 2'd0 || !draining)
                     || step_last_next && count_idle == 2'd0;

  assign ready_accepted = count_accepted != 2'd2 && !(closing_accepted || between_next && !allowed_accepted)
                       && (run || !at_last);
  assign ready_idle = count_idle != 2'd2 && !(closing_idle || between_next && !allowed_idle)
                   && (run || mid_wordline);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      closing <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accepted;
      read_pointer <= read_pointer ^ take;
      count <= accepted ? count_accepted : count_idle;
      closing <= accepted ? closing_accepted : closing_idle;
    end
  end

  // sr_ready also clears on the synchroniser output, one edge ahead of the reset copy, so that it
  // stays low after a one-cycle pulse, when the synchroniser is high again before the copy acts.
  always_ff @(posedge clk_core) begin
    if (core_reset || !core_live) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accepted ? ready_accepted : ready_idle;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_first = entry_first[read_pointer];
  assign head_last = entry_last[read_pointer];

  // Port register
  always_ff @(posedge clk_core) begin
    if (take) begin
      cell_codes <= entry_codes[read_pointer];
    end
  end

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
      assert (!(take && !head_valid));
      assert (!(accepted && count == 2'd2));
    end
  end
`endif

endmodule

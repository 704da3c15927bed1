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
  input  logic                                core_reset,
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
  output logic                                accepted,
  output logic                                mid_wordline
);

  localparam int BEAT_BITS = TILES * 2 * CODE_BITS;

  logic [1:0][BEAT_BITS-1:0] entry_codes;
  logic [1:0]                entry_first;
  logic [1:0]                entry_last;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic [15:0]               remaining;
  logic [STEP_BITS-1:0]      phase;
  logic                      at_last;
  logic                      closing;
  logic                      closing_next;
  logic                      allowed_next;
  logic                      ready_q;
  logic                      mid_next;
  logic                      blocked_next;
  logic                      ready_next;

  assign accepted = sr_valid && ready_q;
  assign sr_ready = ready_q && core_live;

  // Wordline position
  assign at_last = mid_wordline ? remaining == 16'd0 : segment_length == 16'd1;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      remaining <= '0;
      mid_wordline <= 1'b0;
      phase <= '0;
    end else if (accepted) begin
      remaining <= mid_wordline ? remaining - 16'd1 : segment_length - 16'd2;
      mid_wordline <= !at_last;
      phase <= at_last || phase == STEP_BITS'(WINDOW - 1) ? '0 : phase + 1'b1;
    end
  end

  // A last cell that does not end a window is followed by pads.
  assign closing_next = accepted && at_last && phase != STEP_BITS'(WINDOW - 1) || closing && !(take && head_last);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      closing <= 1'b0;
    end else begin
      closing <= closing_next;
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

  assign count_next = count + {1'b0, accepted} - {1'b0, take};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ accepted;
      read_pointer <= read_pointer ^ take;
      count <= count_next;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_first = entry_first[read_pointer];
  assign head_last = entry_last[read_pointer];

  // Ready for the next cycle
  assign mid_next = accepted ? !at_last : mid_wordline;
  // Between segments a beat is taken only where its cell will not wait for the boundary: in the
  // last step of a window, at step 0 when a segment starts, or when the pipeline is idle.
  assign allowed_next = step_zero_next && (count_next != 2'd0 || !draining) || step_last_next && count_next == 2'd0;
  assign blocked_next = closing_next || between_next && !allowed_next;
  assign ready_next = count_next != 2'd2 && !blocked_next && (run || mid_next);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Port register
  always_ff @(posedge clk_core) begin
    if (take) begin
      cell_codes <= entry_codes[read_pointer];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(take && !head_valid));
      assert (!(accepted && count == 2'd2));
    end
  end

endmodule

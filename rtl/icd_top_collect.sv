// LLR collection and output buffer.
// Beats from the tiles are captured on the tiles' llr_valid, either straight into the port
// register or, while it is held, into a side buffer of four entries. A beat reaches this point
// four cycles after the advance that produced it, so the advance control may only advance while
// at most one of the five places is taken; the room flag says so. llr_ready arrives late, so the
// port register's next beat and every buffer write are prepared without it, and it only picks
// between two prepared outcomes for the port register's enable and the few control flops.
module icd_top_collect
  import icd_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              core_reset_next,
  input  logic                              core_live,
  input  logic                              beat_valid,
  input  logic [TILES*CELL_BITS*LLR_BITS-1:0] beat_data,
  input  logic                              llr_ready,
  output logic                              llr_valid,
  output logic [TILES*CELL_BITS*LLR_BITS-1:0] llr_data,
  output logic                              holding,
  output logic                              room
);

  localparam int BEAT_BITS = TILES * CELL_BITS * LLR_BITS;
  localparam int SIDE_ENTRIES = 4;

  logic                                   core_reset;
  logic [SIDE_ENTRIES-1:0][BEAT_BITS-1:0] side_data;
  logic [1:0]                             side_write;
  logic [1:0]                             side_read;
  logic [2:0]                             side_count;
  logic                                   side_filled;
  logic                                   port_valid;
  logic                                   port_free;
  logic                                   beat_ready;
  logic [BEAT_BITS-1:0]                   next_beat;
  logic [2:0]                             held;
  logic [2:0]                             held_stalled;
  logic [2:0]                             held_drained;

  // Local copy of the core reset
  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_next;
  end

  assign llr_valid = port_valid && core_live;
  assign port_free = !port_valid || llr_ready;
  assign holding = held != 3'd0;

  // Next beat for the port register
  // The oldest side entry goes first, else the tiles' beat. Both the select and the enable's
  // second term come from registers or the tile pins.
  assign side_filled = side_count != 3'd0;
  assign beat_ready = side_filled || beat_valid;
  assign next_beat = side_filled ? side_data[side_read] : beat_data;

  always_ff @(posedge clk_core) begin
    if (port_free && beat_ready) begin
      llr_data <= next_beat;
    end
  end

  // Side buffer
  // The entry under the write pointer is free, so it takes every beat that arrives while the port
  // register is full. Whether the beat stays there is settled by llr_ready, which only moves the
  // write pointer.
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < SIDE_ENTRIES; entry++) begin
      if (beat_valid && port_valid && side_write == 2'(entry)) begin
        side_data[entry] <= beat_data;
      end
    end
  end

  // Buffer state for both outcomes of llr_ready
  // With llr_ready high the port register is free, the oldest side entry moves into it, and a new
  // beat stays in the side buffer only behind another entry. With llr_ready low the port register
  // is free only while it is empty. The outcomes are sums, never a plain hold, so that llr_ready
  // selects a flop's next value and does not become a clock-gate enable.
  logic       push_ready;
  logic       push_stalled;
  logic       pop_stalled;
  logic       port_valid_ready;
  logic       port_valid_stalled;
  logic [1:0] side_write_ready;
  logic [1:0] side_write_stalled;
  logic [1:0] side_read_ready;
  logic [1:0] side_read_stalled;
  logic [2:0] side_count_ready;
  logic [2:0] side_count_stalled;

  assign push_ready = beat_valid && side_filled;
  assign push_stalled = beat_valid && (side_filled || port_valid);
  assign pop_stalled = side_filled && !port_valid;
  assign port_valid_ready = beat_ready;
  assign port_valid_stalled = port_valid || beat_ready;
  assign side_write_ready = side_write + {1'b0, push_ready};
  assign side_write_stalled = side_write + {1'b0, push_stalled};
  assign side_read_ready = side_read + {1'b0, side_filled};
  assign side_read_stalled = side_read + {1'b0, pop_stalled};
  assign side_count_ready = side_count + {2'b0, push_ready} - {2'b0, side_filled};
  assign side_count_stalled = side_count + {2'b0, push_stalled} - {2'b0, pop_stalled};

  // llr_valid also clears on the synchroniser output, one edge ahead of the reset copy, so that
  // it stays low after a one-cycle pulse, when the synchroniser is high again before the copy acts.
  always_ff @(posedge clk_core) begin
    if (core_reset || !core_live) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= llr_ready ? port_valid_ready : port_valid_stalled;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      side_write <= '0;
      side_read <= '0;
      side_count <= '0;
    end else begin
      side_write <= llr_ready ? side_write_ready : side_write_stalled;
      side_read <= llr_ready ? side_read_ready : side_read_stalled;
      side_count <= llr_ready ? side_count_ready : side_count_stalled;
    end
  end

  // Room for four more beats
  assign held_stalled = held + {2'b0, beat_valid};
  assign held_drained = held_stalled - {2'b0, port_valid};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      held <= '0;
      room <= 1'b1;
    end else begin
      held <= llr_ready ? held_drained : held_stalled;
      room <= llr_ready ? (held_drained <= 3'd1) : (held_stalled <= 3'd1);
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
      assert (!(beat_valid && side_count == 3'(SIDE_ENTRIES)));
      assert (!(side_filled && !port_valid));
      assert (held == side_count + {2'b0, port_valid});
    end
  end
`endif

endmodule

// LLR collection and output buffer.
// Beats from the tiles are captured on the tiles' llr_valid, either straight into the port
// register or, while it is held, into a side buffer of four entries. A beat reaches this point
// four cycles after the advance that produced it, so the advance control may only advance while
// at most one of the five places is taken; the room flag says so.
module icd_top_collect
  import icd_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              core_reset,
  input  logic                              core_live,
  input  logic                              beat_valid,
  input  logic [TILES*CELL_BITS*LLR_BITS-1:0] beat_data,
  input  logic                              llr_ready,
  output logic                              llr_valid,
  output logic [TILES*CELL_BITS*LLR_BITS-1:0] llr_data,
  output logic                              delivered,
  output logic                              room
);

  localparam int BEAT_BITS = TILES * CELL_BITS * LLR_BITS;
  localparam int SIDE_ENTRIES = 4;

  logic [SIDE_ENTRIES-1:0][BEAT_BITS-1:0] side_data;
  logic [1:0]                             side_write;
  logic [1:0]                             side_read;
  logic [2:0]                             side_count;
  logic                                   port_valid;
  logic                                   port_valid_next;
  logic                                   port_free;
  logic                                   side_push;
  logic                                   side_pop;
  logic [2:0]                             held;
  logic [2:0]                             held_stalled;
  logic [2:0]                             held_drained;

  assign llr_valid = port_valid && core_live;
  assign delivered = port_valid && llr_ready;
  assign port_free = !port_valid || llr_ready;

  // Beat routing
  assign side_pop = port_free && side_count != 3'd0;
  assign side_push = beat_valid && !(port_free && side_count == 3'd0);
  assign port_valid_next = port_free ? (side_count != 3'd0 || beat_valid) : 1'b1;

  // Side buffer
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < SIDE_ENTRIES; entry++) begin
      if (side_push && side_write == 2'(entry)) begin
        side_data[entry] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      side_write <= '0;
      side_read <= '0;
      side_count <= '0;
    end else begin
      side_write <= side_write + {1'b0, side_push};
      side_read <= side_read + {1'b0, side_pop};
      side_count <= side_count + {2'b0, side_push} - {2'b0, side_pop};
    end
  end

  // Collection register, which drives the port
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (side_pop) begin
      llr_data <= side_data[side_read];
    end else if (port_free && beat_valid) begin
      llr_data <= beat_data;
    end
  end

  // Room for four more beats
  // Both outcomes of llr_ready are worked out ahead, because it arrives late in the cycle.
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

  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(side_push && side_count == 3'(SIDE_ENTRIES)));
      assert (held == side_count + {2'b0, port_valid});
    end
  end

endmodule

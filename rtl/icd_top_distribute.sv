// Per-tile distribution registers for tags, advance, reset and level-table writes
module icd_top_distribute
  import icd_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  core_reset_next,
  input  logic                                  advance,
  input  logic                                  stage_valid,
  input  logic                                  stage_first,
  input  logic                                  stage_last,
  input  logic                                  stage_pad,
  input  logic                                  level_write,
  input  logic [LEVEL_ADDR_BITS-1:0]            level_address,
  input  logic [LEVEL_DATA_BITS-1:0]            level_data,

  output logic [TILES-1:0]                      ctl_rst,
  output logic [TILES-1:0]                      ctl_adv,
  output logic [TILES-1:0]                      cr_first,
  output logic [TILES-1:0]                      cr_last,
  output logic [TILES-1:0]                      cr_pad,
  output logic [TILES-1:0]                      lt_we,
  output logic [TILES-1:0][LEVEL_ADDR_BITS-1:0] lt_addr,
  output logic [TILES-1:0][LEVEL_DATA_BITS-1:0] lt_data
);

  // Local copy of the core reset
  logic core_reset;

  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_next;
  end

  // Reset
  always_ff @(posedge clk_core) begin
    ctl_rst <= {TILES{core_reset}};
  end

  // Advance and write strobes
  // The first three advances after a reset push out the reset contents of the port,
  // translation and multiplier stages, so they do not advance the tiles.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ctl_adv <= '0;
      lt_we <= '0;
    end else begin
      ctl_adv <= {TILES{advance && stage_valid}};
      lt_we <= {TILES{level_write}};
    end
  end

  // Cell tags
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cr_first <= '0;
      cr_last <= '0;
      cr_pad <= '0;
    end else if (advance) begin
      cr_first <= {TILES{stage_first}};
      cr_last <= {TILES{stage_last}};
      cr_pad <= {TILES{stage_pad}};
    end
  end

  // Level-table broadcast
  always_ff @(posedge clk_core) begin
    if (level_write) begin
      lt_addr <= {TILES{level_address}};
      lt_data <= {TILES{level_data}};
    end
  end

endmodule

// Reset synchronisers and the core reset stretch.
// Each reset pin passes a two-flop synchroniser in its own clock domain. The core reset is
// held for seven cycles after the synchroniser releases, and the cfg reset for one, so every
// domain leaves reset at the edge that the interface gives. Each core unit registers its own
// copy of the core reset from core_reset_next, which keeps the reset tree inside one strip.
// The copies rise one edge after the synchroniser, so the ports that must be quiet from the
// first reset cycle are gated with the synchroniser output itself.
module icd_top_reset (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic core_reset_next,
  output logic core_live,
  output logic cfg_reset,
  output logic cfg_live
);

  logic       core_sync_n;
  logic [2:0] core_hold;
  logic       cfg_sync_n;
  logic       cfg_hold;

  // Core domain
  icd_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  // The stretch outlasts the two registers that carry the reset to the tiles, so no tile
  // is still running when the top leaves reset, however short the pulse at the pin.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      core_hold <= 3'd7;
    end else if (core_hold != 3'd0) begin
      core_hold <= core_hold - 3'd1;
    end
  end

  // A copy is high after an edge where the synchroniser was low before it, or where the stretch
  // is still running after it.
  assign core_reset_next = !core_sync_n || core_hold > 3'd1;
  assign core_live = core_sync_n;

  // Cfg domain
  icd_sync u_cfg_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_sync_n)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_hold <= !cfg_sync_n;
  end

  assign cfg_reset = !cfg_sync_n || cfg_hold;
  assign cfg_live = cfg_sync_n;

endmodule

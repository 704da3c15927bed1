// Chiffchaff-ICD detector top.
// Soft reads enter through a two-entry skid buffer, are translated and corrected for the
// neighbour coupling in four pipeline stages, and reach sixteen tiles that each run the trellis
// over their own segment. The whole pipeline moves on one global advance, and the tiles' LLR
// beats are collected into an output buffer that drives the llr port.
module icd_top
  import icd_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  clk_cfg,
  input  logic                                  rst_core_n,
  input  logic                                  rst_cfg_n,

  input  logic                                  sr_valid,
  output logic                                  sr_ready,
  input  logic [TILES*2*CODE_BITS-1:0]          sr_data,

  output logic                                  llr_valid,
  input  logic                                  llr_ready,
  output logic [TILES*CELL_BITS*LLR_BITS-1:0]   llr_data,

  input  logic                                  cfg_req,
  input  logic                                  cfg_we,
  input  logic [15:0]                           cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic [31:0]                           cfg_rdata,

  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  output logic [SCAN_CHAINS-1:0]                scan_out
);

  localparam int TABLE_ENTRIES = 1 << CODE_BITS;
  localparam int TILE_LLR_BITS = CELL_BITS * LLR_BITS;

  // Resets
  logic core_reset_next;
  logic core_live;
  logic cfg_reset;
  logic cfg_live;

  icd_top_reset u_reset (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .core_reset_next (core_reset_next),
    .core_live       (core_live),
    .cfg_reset       (cfg_reset),
    .cfg_live   (cfg_live)
  );

  // Register port
  logic        request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        done;
  logic [15:0] read_data;

  icd_top_cfg_port u_cfg_port (
    .clk_cfg        (clk_cfg),
    .cfg_reset      (cfg_reset),
    .cfg_live       (cfg_live),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .done           (done),
    .read_data      (read_data)
  );

  // Register file
  logic                                       run;
  logic [15:0]                                segment_length;
  logic [TILES-1:0][COEF_BITS-1:0]            coefficient;
  logic [TABLE_ENTRIES-1:0][READ_BITS-1:0]    read_table;
  logic [TABLE_ENTRIES-1:0][READ_BITS-1:0]    neighbour_table;
  logic                                       level_write;
  logic [LEVEL_ADDR_BITS-1:0]                 level_address;
  logic [LEVEL_DATA_BITS-1:0]                 level_data;
  logic                                       mid_wordline;
  logic                                       cells_in_flight;

  icd_top_regfile u_regfile (
    .clk_core        (clk_core),
    .core_reset_next (core_reset_next),
    .core_live       (core_live),
    .request         (request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .done            (done),
    .read_data       (read_data),
    .mid_wordline    (mid_wordline),
    .cells_in_flight (cells_in_flight),
    .run             (run),
    .segment_length  (segment_length),
    .coefficient     (coefficient),
    .read_table      (read_table),
    .neighbour_table (neighbour_table),
    .level_write     (level_write),
    .level_address   (level_address),
    .level_data      (level_data)
  );

  // Input stage
  logic                             advance;
  logic                             take;
  logic                             between_next;
  logic                             step_zero_next;
  logic                             step_last_next;
  logic                             draining;
  logic                             head_valid;
  logic                             head_first;
  logic                             head_last;
  logic [TILES-1:0][1:0][CODE_BITS-1:0] cell_codes;

  icd_top_input u_input (
    .clk_core        (clk_core),
    .core_reset_next (core_reset_next),
    .core_live       (core_live),
    .sr_valid        (sr_valid),
    .sr_data        (sr_data),
    .sr_ready       (sr_ready),
    .run            (run),
    .segment_length (segment_length),
    .take           (take),
    .between_next   (between_next),
    .step_zero_next (step_zero_next),
    .step_last_next (step_last_next),
    .draining       (draining),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .cell_codes     (cell_codes),
    .mid_wordline   (mid_wordline)
  );

  // Advance control
  logic                                       room;
  logic                                       collected;
  logic                                       holding;
  logic                                       stage_valid;
  logic                                       stage_first;
  logic                                       stage_last;
  logic                                       stage_pad;

  icd_top_advance u_advance (
    .clk_core        (clk_core),
    .core_reset_next (core_reset_next),
    .room            (room),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .collected       (collected),
    .holding         (holding),
    .advance         (advance),
    .take            (take),
    .between_next    (between_next),
    .step_zero_next  (step_zero_next),
    .step_last_next  (step_last_next),
    .draining        (draining),
    .stage_valid     (stage_valid),
    .stage_first     (stage_first),
    .stage_last      (stage_last),
    .stage_pad       (stage_pad),
    .cells_in_flight (cells_in_flight)
  );

  // Translation
  logic [TILES-1:0][READ_BITS-1:0] read;
  logic [TILES-1:0][READ_BITS-1:0] neighbour;

  icd_top_translate u_translate (
    .clk_core        (clk_core),
    .advance         (advance),
    .codes           (cell_codes),
    .read_table      (read_table),
    .neighbour_table (neighbour_table),
    .read            (read),
    .neighbour       (neighbour)
  );

  // Coupling multipliers
  logic [TILES-1:0][CORRECTED_BITS-1:0] corrected;

  for (genvar tile = 0; tile < TILES; tile++) begin : multipliers
    icd_top_multiplier u_multiplier (
      .clk_core    (clk_core),
      .advance     (advance),
      .read        (read[tile]),
      .neighbour   (neighbour[tile]),
      .coefficient (coefficient[tile]),
      .corrected   (corrected[tile])
    );
  end

  // Distribution
  logic [TILES-1:0]                      ctl_rst;
  logic [TILES-1:0]                      ctl_adv;
  logic [TILES-1:0]                      cr_first;
  logic [TILES-1:0]                      cr_last;
  logic [TILES-1:0]                      cr_pad;
  logic [TILES-1:0]                      lt_we;
  logic [TILES-1:0][LEVEL_ADDR_BITS-1:0] lt_addr;
  logic [TILES-1:0][LEVEL_DATA_BITS-1:0] lt_data;

  icd_top_distribute u_distribute (
    .clk_core        (clk_core),
    .core_reset_next (core_reset_next),
    .advance         (advance),
    .stage_valid   (stage_valid),
    .stage_first   (stage_first),
    .stage_last    (stage_last),
    .stage_pad     (stage_pad),
    .level_write   (level_write),
    .level_address (level_address),
    .level_data    (level_data),
    .ctl_rst       (ctl_rst),
    .ctl_adv       (ctl_adv),
    .cr_first      (cr_first),
    .cr_last       (cr_last),
    .cr_pad        (cr_pad),
    .lt_we         (lt_we),
    .lt_addr       (lt_addr),
    .lt_data       (lt_data)
  );

  // Scan chains run west to east through each row of tiles.
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  for (genvar row = 0; row < 4; row++) begin : scan_rows
    assign tile_scan_in[4*row] = scan_in[TILE_CHAINS*row +: TILE_CHAINS];
    for (genvar column = 1; column < 4; column++) begin : scan_columns
      assign tile_scan_in[4*row+column] = tile_scan_out[4*row+column-1];
    end
    assign scan_out[TILE_CHAINS*row +: TILE_CHAINS] = tile_scan_out[4*row+3];
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:4*TILE_CHAINS] = '0;

  // Tiles
  logic [TILES-1:0][TILE_LLR_BITS-1:0] tile_llr;
  logic [TILES-1:0]                    tile_valid;

  icd_tile u_tile_0_0 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[0]),
    .ctl_adv   (ctl_adv[0]),
    .cr_data   (corrected[0]),
    .cr_first  (cr_first[0]),
    .cr_last   (cr_last[0]),
    .cr_pad    (cr_pad[0]),
    .lt_we     (lt_we[0]),
    .lt_addr   (lt_addr[0]),
    .lt_data   (lt_data[0]),
    .llr_data  (tile_llr[0]),
    .llr_valid (tile_valid[0]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  icd_tile u_tile_0_1 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[1]),
    .ctl_adv   (ctl_adv[1]),
    .cr_data   (corrected[1]),
    .cr_first  (cr_first[1]),
    .cr_last   (cr_last[1]),
    .cr_pad    (cr_pad[1]),
    .lt_we     (lt_we[1]),
    .lt_addr   (lt_addr[1]),
    .lt_data   (lt_data[1]),
    .llr_data  (tile_llr[1]),
    .llr_valid (tile_valid[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );

  icd_tile u_tile_0_2 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[2]),
    .ctl_adv   (ctl_adv[2]),
    .cr_data   (corrected[2]),
    .cr_first  (cr_first[2]),
    .cr_last   (cr_last[2]),
    .cr_pad    (cr_pad[2]),
    .lt_we     (lt_we[2]),
    .lt_addr   (lt_addr[2]),
    .lt_data   (lt_data[2]),
    .llr_data  (tile_llr[2]),
    .llr_valid (tile_valid[2]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );

  icd_tile u_tile_0_3 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[3]),
    .ctl_adv   (ctl_adv[3]),
    .cr_data   (corrected[3]),
    .cr_first  (cr_first[3]),
    .cr_last   (cr_last[3]),
    .cr_pad    (cr_pad[3]),
    .lt_we     (lt_we[3]),
    .lt_addr   (lt_addr[3]),
    .lt_data   (lt_data[3]),
    .llr_data  (tile_llr[3]),
    .llr_valid (tile_valid[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );

  icd_tile u_tile_1_0 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[4]),
    .ctl_adv   (ctl_adv[4]),
    .cr_data   (corrected[4]),
    .cr_first  (cr_first[4]),
    .cr_last   (cr_last[4]),
    .cr_pad    (cr_pad[4]),
    .lt_we     (lt_we[4]),
    .lt_addr   (lt_addr[4]),
    .lt_data   (lt_data[4]),
    .llr_data  (tile_llr[4]),
    .llr_valid (tile_valid[4]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );

  icd_tile u_tile_1_1 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[5]),
    .ctl_adv   (ctl_adv[5]),
    .cr_data   (corrected[5]),
    .cr_first  (cr_first[5]),
    .cr_last   (cr_last[5]),
    .cr_pad    (cr_pad[5]),
    .lt_we     (lt_we[5]),
    .lt_addr   (lt_addr[5]),
    .lt_data   (lt_data[5]),
    .llr_data  (tile_llr[5]),
    .llr_valid (tile_valid[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );

  icd_tile u_tile_1_2 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[6]),
    .ctl_adv   (ctl_adv[6]),
    .cr_data   (corrected[6]),
    .cr_first  (cr_first[6]),
    .cr_last   (cr_last[6]),
    .cr_pad    (cr_pad[6]),
    .lt_we     (lt_we[6]),
    .lt_addr   (lt_addr[6]),
    .lt_data   (lt_data[6]),
    .llr_data  (tile_llr[6]),
    .llr_valid (tile_valid[6]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );

  icd_tile u_tile_1_3 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[7]),
    .ctl_adv   (ctl_adv[7]),
    .cr_data   (corrected[7]),
    .cr_first  (cr_first[7]),
    .cr_last   (cr_last[7]),
    .cr_pad    (cr_pad[7]),
    .lt_we     (lt_we[7]),
    .lt_addr   (lt_addr[7]),
    .lt_data   (lt_data[7]),
    .llr_data  (tile_llr[7]),
    .llr_valid (tile_valid[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );

  icd_tile u_tile_2_0 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[8]),
    .ctl_adv   (ctl_adv[8]),
    .cr_data   (corrected[8]),
    .cr_first  (cr_first[8]),
    .cr_last   (cr_last[8]),
    .cr_pad    (cr_pad[8]),
    .lt_we     (lt_we[8]),
    .lt_addr   (lt_addr[8]),
    .lt_data   (lt_data[8]),
    .llr_data  (tile_llr[8]),
    .llr_valid (tile_valid[8]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[8]),
    .scan_out  (tile_scan_out[8])
  );

  icd_tile u_tile_2_1 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[9]),
    .ctl_adv   (ctl_adv[9]),
    .cr_data   (corrected[9]),
    .cr_first  (cr_first[9]),
    .cr_last   (cr_last[9]),
    .cr_pad    (cr_pad[9]),
    .lt_we     (lt_we[9]),
    .lt_addr   (lt_addr[9]),
    .lt_data   (lt_data[9]),
    .llr_data  (tile_llr[9]),
    .llr_valid (tile_valid[9]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[9]),
    .scan_out  (tile_scan_out[9])
  );

  icd_tile u_tile_2_2 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[10]),
    .ctl_adv   (ctl_adv[10]),
    .cr_data   (corrected[10]),
    .cr_first  (cr_first[10]),
    .cr_last   (cr_last[10]),
    .cr_pad    (cr_pad[10]),
    .lt_we     (lt_we[10]),
    .lt_addr   (lt_addr[10]),
    .lt_data   (lt_data[10]),
    .llr_data  (tile_llr[10]),
    .llr_valid (tile_valid[10]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[10]),
    .scan_out  (tile_scan_out[10])
  );

  icd_tile u_tile_2_3 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[11]),
    .ctl_adv   (ctl_adv[11]),
    .cr_data   (corrected[11]),
    .cr_first  (cr_first[11]),
    .cr_last   (cr_last[11]),
    .cr_pad    (cr_pad[11]),
    .lt_we     (lt_we[11]),
    .lt_addr   (lt_addr[11]),
    .lt_data   (lt_data[11]),
    .llr_data  (tile_llr[11]),
    .llr_valid (tile_valid[11]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[11]),
    .scan_out  (tile_scan_out[11])
  );

  icd_tile u_tile_3_0 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[12]),
    .ctl_adv   (ctl_adv[12]),
    .cr_data   (corrected[12]),
    .cr_first  (cr_first[12]),
    .cr_last   (cr_last[12]),
    .cr_pad    (cr_pad[12]),
    .lt_we     (lt_we[12]),
    .lt_addr   (lt_addr[12]),
    .lt_data   (lt_data[12]),
    .llr_data  (tile_llr[12]),
    .llr_valid (tile_valid[12]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[12]),
    .scan_out  (tile_scan_out[12])
  );

  icd_tile u_tile_3_1 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[13]),
    .ctl_adv   (ctl_adv[13]),
    .cr_data   (corrected[13]),
    .cr_first  (cr_first[13]),
    .cr_last   (cr_last[13]),
    .cr_pad    (cr_pad[13]),
    .lt_we     (lt_we[13]),
    .lt_addr   (lt_addr[13]),
    .lt_data   (lt_data[13]),
    .llr_data  (tile_llr[13]),
    .llr_valid (tile_valid[13]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[13]),
    .scan_out  (tile_scan_out[13])
  );

  icd_tile u_tile_3_2 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[14]),
    .ctl_adv   (ctl_adv[14]),
    .cr_data   (corrected[14]),
    .cr_first  (cr_first[14]),
    .cr_last   (cr_last[14]),
    .cr_pad    (cr_pad[14]),
    .lt_we     (lt_we[14]),
    .lt_addr   (lt_addr[14]),
    .lt_data   (lt_data[14]),
    .llr_data  (tile_llr[14]),
    .llr_valid (tile_valid[14]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[14]),
    .scan_out  (tile_scan_out[14])
  );

  icd_tile u_tile_3_3 (
    .clk_core  (clk_core),
    .ctl_rst   (ctl_rst[15]),
    .ctl_adv   (ctl_adv[15]),
    .cr_data   (corrected[15]),
    .cr_first  (cr_first[15]),
    .cr_last   (cr_last[15]),
    .cr_pad    (cr_pad[15]),
    .lt_we     (lt_we[15]),
    .lt_addr   (lt_addr[15]),
    .lt_data   (lt_data[15]),
    .llr_data  (tile_llr[15]),
    .llr_valid (tile_valid[15]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[15]),
    .scan_out  (tile_scan_out[15])
  );

  // Collection
  // Every tile steps on the same advance, so one tile's llr_valid stands for all; the tile
  // nearest the middle of the east strip is used.
  assign collected = tile_valid[7];

  icd_top_collect u_collect (
    .clk_core        (clk_core),
    .core_reset_next (core_reset_next),
    .core_live       (core_live),
    .beat_valid      (collected),
    .beat_data  (tile_llr),
    .llr_ready  (llr_ready),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .holding    (holding),
    .room       (room)
  );

  // The checks are judged only once the core reset has acted: from an arbitrary
  // power-up state the counters mean nothing before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk_core) begin
    if (core_reset_next) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !core_reset_next) begin
      assert (tile_valid == '0 || tile_valid == '1);
    end
  end
`endif

endmodule

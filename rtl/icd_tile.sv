// Detector tile: sliding-window max-log-MAP over one segment of the wordline.
// Cells enter one per advance into a four-window sample buffer. For each window
// the forward recursion fills the window buffer, a warm-up recursion over the next
// window gives the starting backward metrics, and the backward recursion with the
// combiner produces the LLRs in reverse, which the reorder buffer puts back in order.
module icd_tile
  import icd_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           ctl_rst,
  input  logic                           ctl_adv,
  input  logic [CORRECTED_BITS-1:0]      cr_data,
  input  logic                           cr_first,
  input  logic                           cr_last,
  input  logic                           cr_pad,
  input  logic                           lt_we,
  input  logic [LEVEL_ADDR_BITS-1:0]     lt_addr,
  input  logic [LEVEL_DATA_BITS-1:0]     lt_data,
  output logic [CELL_BITS*LLR_BITS-1:0]  llr_data,
  output logic                           llr_valid,
  input  logic                           scan_en,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out
);

  logic                                       reset;
  logic                                       advance;
  logic [CORRECTED_BITS-1:0]                  cell_data;
  logic                                       cell_first;
  logic                                       cell_last;
  logic                                       cell_pad;
  logic                                       level_write;
  logic [LEVEL_ADDR_BITS-1:0]                 level_address;
  logic [LEVEL_DATA_BITS-1:0]                 level_data;

  logic [BANK_BITS-1:0]                       write_bank;
  logic [STEP_BITS-1:0]                       write_offset;
  logic [READ_PORTS-1:0][BANK_BITS-1:0]       read_bank;
  logic [READ_PORTS-1:0][STEP_BITS-1:0]       read_offset;
  logic [READ_PORTS-1:0]                      read_start;
  logic [STEP_BITS-1:0]                       window_address;
  logic [STEP_BITS-1:0]                       reorder_address;

  logic [BRANCHES-1:0][LEVEL_DATA_BITS-1:0]   level;
  logic [READ_PORTS-1:0][CORRECTED_BITS-1:0]  read_data;
  logic [READ_PORTS-1:0][TAG_BITS-1:0]        read_tags;
  logic [READ_PORTS-1:0][BRANCHES-1:0][BRANCH_BITS-1:0] branch;
  logic                                       warmup_pad;
  logic                                       backward_pad;
  logic                                       backward_live;

  logic [LEVELS-1:0][METRIC_BITS-1:0]         forward_result;
  logic [LEVELS-1:0][METRIC_BITS-1:0]         warmup_result;
  logic [LEVELS-1:0][METRIC_BITS-1:0]         backward_state;
  logic [LEVELS-1:0][METRIC_BITS-1:0]         backward_start;
  logic                                       backward_load;
  logic [LEVELS-1:0][METRIC_BITS-1:0]         backward_value;
  logic [LEVELS-1:0][METRIC_BITS-1:0]         window_forward;

  logic [CELL_BITS-1:0][LLR_BITS-1:0]         combined_llr;
  logic                                       combined_valid;
  logic [CELL_BITS-1:0][LLR_BITS-1:0]         ordered_llr;
  logic                                       ordered_valid;

  // Input pin registers. An advance that comes with the reset is dropped here, so
  // the first cycle after the reset can already advance.
  always_ff @(posedge clk_core) begin
    reset <= ctl_rst;
    advance <= ctl_adv && !ctl_rst;
  end

  always_ff @(posedge clk_core) begin
    cell_data <= cr_data;
    cell_first <= cr_first;
    cell_last <= cr_last;
    cell_pad <= cr_pad;
    level_write <= lt_we;
    level_address <= lt_addr;
    level_data <= lt_data;
  end

  // Control
  icd_tile_control u_control (
    .clk_core        (clk_core),
    .reset           (reset),
    .advance         (advance),
    .first           (cell_first),
    .write_bank      (write_bank),
    .write_offset    (write_offset),
    .read_bank       (read_bank),
    .read_offset     (read_offset),
    .read_start      (read_start),
    .window_address  (window_address),
    .reorder_address (reorder_address)
  );

  // Level table
  icd_tile_levels u_levels (
    .clk_core      (clk_core),
    .write_enable  (level_write),
    .write_address (level_address),
    .write_data    (level_data),
    .level         (level)
  );

  // Sample buffer
  icd_tile_samples u_samples (
    .clk_core     (clk_core),
    .reset        (reset),
    .advance      (advance),
    .write_bank   (write_bank),
    .write_offset (write_offset),
    .write_data   (cell_data),
    .write_first  (cell_first),
    .write_last   (cell_last),
    .write_pad    (cell_pad),
    .read_bank    (read_bank),
    .read_offset  (read_offset),
    .read_start   (read_start),
    .read_data    (read_data),
    .read_tags    (read_tags)
  );

  // Branch metrics
  for (genvar port = 0; port < READ_PORTS; port++) begin : branch_units
    icd_tile_branch u_branch (
      .clk_core  (clk_core),
      .advance   (advance),
      .level     (level),
      .corrected (read_data[port]),
      .branch    (branch[port])
    );
  end

  // Tags beside the branch metrics
  always_ff @(posedge clk_core) begin
    if (reset) begin
      warmup_pad <= 1'b0;
      backward_pad <= 1'b0;
      backward_live <= 1'b0;
    end else if (advance) begin
      warmup_pad <= read_tags[PORT_WARMUP][TAG_PAD];
      backward_pad <= read_tags[PORT_BACKWARD][TAG_PAD];
      backward_live <= read_tags[PORT_BACKWARD][TAG_LIVE];
    end
  end

  // Forward recursion, cleared ahead of a segment's first cell
  icd_tile_recursion #(
    .BACKWARD (1'b0)
  ) u_forward (
    .clk_core   (clk_core),
    .advance    (advance),
    .restart    (read_tags[PORT_FORWARD][TAG_FIRST]),
    .load       (1'b0),
    .load_value ('0),
    .capture    (1'b1),
    .branch     (branch[PORT_FORWARD]),
    .state      (),
    .result     (forward_result)
  );

  // Warm-up recursion, cleared ahead of each window and kept at its last step
  icd_tile_recursion #(
    .BACKWARD (1'b1)
  ) u_warmup (
    .clk_core   (clk_core),
    .advance    (advance),
    .restart    (read_tags[PORT_WARMUP][TAG_START]),
    .load       (warmup_pad),
    .load_value ('0),
    .capture    (read_tags[PORT_WARMUP][TAG_START]),
    .branch     (branch[PORT_WARMUP]),
    .state      (),
    .result     (warmup_result)
  );

  // A window that ends its segment starts the backward pass from equal metrics.
  assign backward_start = read_tags[PORT_BACKWARD][TAG_LAST] ? '0 : warmup_result;
  assign backward_load = read_tags[PORT_BACKWARD][TAG_START] || backward_pad;
  assign backward_value = read_tags[PORT_BACKWARD][TAG_START] ? backward_start : '0;

  // Backward recursion
  icd_tile_recursion #(
    .BACKWARD (1'b1),
    .RESULT   (1'b0)
  ) u_backward (
    .clk_core   (clk_core),
    .advance    (advance),
    .restart    (1'b0),
    .load       (backward_load),
    .load_value (backward_value),
    .capture    (1'b0),
    .branch     (branch[PORT_BACKWARD]),
    .state      (backward_state),
    .result     ()
  );

  // Window buffer
  icd_tile_window u_window (
    .clk_core   (clk_core),
    .advance    (advance),
    .address    (window_address),
    .write_data (forward_result),
    .read_data  (window_forward)
  );

  // LLR combiner
  icd_tile_combiner u_combiner (
    .clk_core (clk_core),
    .reset    (reset),
    .advance  (advance),
    .forward  (window_forward),
    .backward (backward_state),
    .valid_in (backward_live && !backward_pad),
    .llr      (combined_llr),
    .valid    (combined_valid)
  );

  // Reorder buffer
  icd_tile_reorder u_reorder (
    .clk_core    (clk_core),
    .reset       (reset),
    .advance     (advance),
    .address     (reorder_address),
    .write_llr   (combined_llr),
    .write_valid (combined_valid),
    .read_llr    (ordered_llr),
    .read_valid  (ordered_valid)
  );

  // Output pin registers
  always_ff @(posedge clk_core) begin
    if (reset) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= advance && ordered_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      llr_data <= '0;
    end else if (advance && ordered_valid) begin
      llr_data <= ordered_llr;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule

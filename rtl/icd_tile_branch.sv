// Branch metrics of one cell for all 64 transitions, registered for a recursion
module icd_tile_branch
  import icd_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       advance,
  input  logic [BRANCHES-1:0][LEVEL_DATA_BITS-1:0]   level,
  input  logic [CORRECTED_BITS-1:0]                  corrected,
  output logic [BRANCHES-1:0][BRANCH_BITS-1:0]       branch
);

  localparam int WIDE_BITS = CORRECTED_BITS + 1;

  logic [BRANCHES-1:0][WIDE_BITS-1:0]   difference;
  logic [BRANCHES-1:0][WIDE_BITS-1:0]   short_difference;
  logic [BRANCHES-1:0][WIDE_BITS-1:0]   magnitude;
  logic [BRANCHES-1:0][BRANCH_BITS-1:0] distance;

  // Saturated distance to each expected level. The magnitude of a negative
  // difference d is ~(d - 1), so we form d and d - 1 side by side and select,
  // which keeps a second carry chain off the path.
  always_comb begin
    for (int address = 0; address < BRANCHES; address++) begin
      logic [WIDE_BITS-1:0] read_wide;
      logic [WIDE_BITS-1:0] level_wide;

      read_wide = {corrected[CORRECTED_BITS-1], corrected};
      level_wide = {{(WIDE_BITS - LEVEL_DATA_BITS){level[address][LEVEL_DATA_BITS-1]}}, level[address]};
      difference[address] = read_wide - level_wide;
      short_difference[address] = read_wide + ~level_wide;
      magnitude[address] = difference[address][WIDE_BITS-1] ? ~short_difference[address] : difference[address];
      distance[address] = (|magnitude[address][WIDE_BITS-1:BRANCH_BITS]) ? '1 : magnitude[address][BRANCH_BITS-1:0];
    end
  end

  // Metric register
  always_ff @(posedge clk_core) begin
    if (advance) begin
      branch <= distance;
    end
  end

endmodule

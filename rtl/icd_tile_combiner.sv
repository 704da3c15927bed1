// Max-log LLRs of one cell from its forward and backward metrics, in two stages.
// The first stage adds the metrics into level metrics and keeps the lesser of
// eight fixed pairs of levels. The second stage, for each Gray-coded bit, takes
// the four differences between the two pairs of levels carrying a one and the two
// carrying a zero, saturates them and selects the one between the two minima.
module icd_tile_combiner
  import icd_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   reset,
  input  logic                                   advance,
  input  logic [LEVELS-1:0][METRIC_BITS-1:0]     forward,
  input  logic [LEVELS-1:0][METRIC_BITS-1:0]     backward,
  input  logic                                   valid_in,
  output logic [CELL_BITS-1:0][LLR_BITS-1:0]     llr,
  output logic                                   valid
);

  localparam int PAIRS = 8;

  // Level pairs: bit 0 is one on levels 1, 2, 5, 6, bit 1 on 2, 3, 4, 5 and
  // bit 2 on 4, 5, 6, 7 (binary-reflected Gray code).
  localparam int FIRST_LEVEL [PAIRS] = '{0, 2, 4, 6, 1, 5, 0, 4};
  localparam int SECOND_LEVEL [PAIRS] = '{1, 3, 5, 7, 2, 6, 3, 7};
  localparam int ONE_PAIR_A [CELL_BITS] = '{4, 1, 2};
  localparam int ONE_PAIR_B [CELL_BITS] = '{5, 2, 3};
  localparam int ZERO_PAIR_A [CELL_BITS] = '{6, 0, 0};
  localparam int ZERO_PAIR_B [CELL_BITS] = '{7, 3, 1};

  logic [LEVELS-1:0][METRIC_BITS-1:0] level_metric;
  logic [PAIRS-1:0][METRIC_BITS-1:0]  pair_minimum;
  logic [PAIRS-1:0][METRIC_BITS-1:0]  pair_minimum_q;
  logic                               pair_valid_q;
  logic [CELL_BITS-1:0][LLR_BITS-1:0] llr_next;

  function automatic logic less(input logic [METRIC_BITS-1:0] a,
                                input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return difference[METRIC_BITS-1];
  endfunction

  function automatic logic [LLR_BITS-1:0] saturate(input logic [METRIC_BITS-1:0] value);
    logic in_range;
    in_range = (value[METRIC_BITS-1:LLR_BITS-1] == '0) || (value[METRIC_BITS-1:LLR_BITS-1] == '1);
    if (in_range)
      return value[LLR_BITS-1:0];
    else
      return {value[METRIC_BITS-1], {(LLR_BITS-1){~value[METRIC_BITS-1]}}};
  endfunction

  // Level metrics and pair minima
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      level_metric[level] = forward[level] + backward[level];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (less(level_metric[FIRST_LEVEL[pair]], level_metric[SECOND_LEVEL[pair]]))
        pair_minimum[pair] = level_metric[FIRST_LEVEL[pair]];
      else
        pair_minimum[pair] = level_metric[SECOND_LEVEL[pair]];
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk_core) begin
    if (advance) begin
      pair_minimum_q <= pair_minimum;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
    end else if (advance) begin
      pair_valid_q <= valid_in;
    end
  end

  // Differences of the minima, saturated before the select
  always_comb begin
    for (int bit_index = 0; bit_index < CELL_BITS; bit_index++) begin
      logic [METRIC_BITS-1:0] one_a;
      logic [METRIC_BITS-1:0] one_b;
      logic [METRIC_BITS-1:0] zero_a;
      logic [METRIC_BITS-1:0] zero_b;
      logic                   one_a_wins;
      logic                   zero_a_wins;

      one_a = pair_minimum_q[ONE_PAIR_A[bit_index]];
      one_b = pair_minimum_q[ONE_PAIR_B[bit_index]];
      zero_a = pair_minimum_q[ZERO_PAIR_A[bit_index]];
      zero_b = pair_minimum_q[ZERO_PAIR_B[bit_index]];
      one_a_wins = less(one_a, one_b);
      zero_a_wins = less(zero_a, zero_b);

      case ({one_a_wins, zero_a_wins})
        2'b11: llr_next[bit_index] = saturate(one_a - zero_a);
        2'b10: llr_next[bit_index] = saturate(one_a - zero_b);
        2'b01: llr_next[bit_index] = saturate(one_b - zero_a);
        default: llr_next[bit_index] = saturate(one_b - zero_b);
      endcase
    end
  end

  // Stage 2 registers
  always_ff @(posedge clk_core) begin
    if (advance) begin
      llr <= llr_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= pair_valid_q;
    end
  end

endmodule

// One trellis step per advance, shared by the forward, warm-up and backward
// recursions. Every next state takes the least of its eight candidates (a state
// metric plus a branch metric, modulo 256), and we form all 28 pairwise signs of
// those candidates at once, so the winner is a one-hot AND of seven signs and the
// result an AND-OR select, with ties going to the lower index. Restart clears the
// state at the end of a step while the result register keeps the step's metrics,
// which keeps any forcing out of the start of the loop.
module icd_tile_recursion
  import icd_pkg::*;
#(
  parameter bit BACKWARD = 1'b0,
  parameter bit RESULT = 1'b1
) (
  input  logic                                   clk_core,
  input  logic                                   advance,
  input  logic                                   restart,
  input  logic                                   load,
  input  logic [LEVELS-1:0][METRIC_BITS-1:0]     load_value,
  input  logic                                   capture,
  input  logic [BRANCHES-1:0][BRANCH_BITS-1:0]   branch,
  output logic [LEVELS-1:0][METRIC_BITS-1:0]     state,
  output logic [LEVELS-1:0][METRIC_BITS-1:0]     result
);

  logic [LEVELS-1:0][METRIC_BITS-1:0]               step_result;
  logic [LEVELS-1:0][LEVELS-1:0][BRANCH_BITS-1:0]   step_branch;
  logic [LEVELS-1:0][LEVELS-1:0][METRIC_BITS-1:0]   candidate;
  logic [LEVELS-1:0][LEVELS-1:0][LEVELS-1:0]        not_above;
  logic [LEVELS-1:0][LEVELS-1:0]                    winner;
  logic [LEVELS-1:0][METRIC_BITS-1:0]               selected;

  // Candidate a does not exceed candidate b when a + ~b = a - b - 1 is negative.
  // The candidates of one state lie within 126 of each other, so this sign is
  // exact in modulo arithmetic.
  function automatic logic at_most(input logic [METRIC_BITS-1:0] a,
                                   input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a + ~b;
    return difference[METRIC_BITS-1];
  endfunction

  // Branch metric of each transition, by next state and origin state
  always_comb begin
    for (int next = 0; next < LEVELS; next++) begin
      for (int from = 0; from < LEVELS; from++) begin
        if (BACKWARD)
          step_branch[next][from] = branch[LEVELS * next + from];
        else
          step_branch[next][from] = branch[LEVELS * from + next];
      end
    end
  end

  // Candidate sums
  always_comb begin
    for (int next = 0; next < LEVELS; next++) begin
      for (int from = 0; from < LEVELS; from++) begin
        candidate[next][from] = state[from] + METRIC_BITS'(step_branch[next][from]);
      end
    end
  end

  // Pairwise signs
  always_comb begin
    not_above = '0;
    for (int next = 0; next < LEVELS; next++) begin
      for (int a = 0; a < LEVELS - 1; a++) begin
        for (int b = a + 1; b < LEVELS; b++) begin
          not_above[next][a][b] = at_most(candidate[next][a], candidate[next][b]);
        end
      end
    end
  end

  // One-hot winners
  always_comb begin
    for (int next = 0; next < LEVELS; next++) begin
      for (int from = 0; from < LEVELS; from++) begin
        winner[next][from] = 1'b1;
        for (int lower = 0; lower < from; lower++) begin
          winner[next][from] = winner[next][from] & ~not_above[next][lower][from];
        end
        for (int upper = from + 1; upper < LEVELS; upper++) begin
          winner[next][from] = winner[next][from] & not_above[next][from][upper];
        end
      end
    end
  end

  // AND-OR select
  always_comb begin
    for (int next = 0; next < LEVELS; next++) begin
      selected[next] = '0;
      for (int from = 0; from < LEVELS; from++) begin
        selected[next] = selected[next] | ({METRIC_BITS{winner[next][from]}} & candidate[next][from]);
      end
    end
  end

  // State and result registers
  assign step_result = load ? load_value : selected;

  always_ff @(posedge clk_core) begin
    if (advance) begin
      state <= restart ? '0 : step_result;
    end
  end

  if (RESULT) begin : result_register
    always_ff @(posedge clk_core) begin
      if (advance && capture) begin
        result <= step_result;
      end
    end
  end else begin : no_result
    assign result = '0;
  end

endmodule

// Soft-code translation, two table lookups for each tile
module icd_top_translate
  import icd_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          advance,
  input  logic [TILES-1:0][1:0][CODE_BITS-1:0]          codes,
  input  logic [(1<<CODE_BITS)-1:0][READ_BITS-1:0]      read_table,
  input  logic [(1<<CODE_BITS)-1:0][READ_BITS-1:0]      neighbour_table,
  output logic [TILES-1:0][READ_BITS-1:0]               read,
  output logic [TILES-1:0][READ_BITS-1:0]               neighbour
);

  always_ff @(posedge clk_core) begin
    if (advance) begin
      for (int tile = 0; tile < TILES; tile++) begin
        read[tile] <= read_table[codes[tile][0]];
        neighbour[tile] <= neighbour_table[codes[tile][1]];
      end
    end
  end

endmodule

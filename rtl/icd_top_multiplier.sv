// Coupling multiplier and read correction for one tile.
// The product of the neighbour read and the tile's coefficient is built as a Baugh-Wooley
// array, where every partial product is positive and the sign weights become a constant
// (A 650 MHz Pipelined MAC for DSP Applications using a New Clocking Strategy, section 2;
// High Speed Pipelined Multiplier Using a Modified Domino Adder, section 2). The first stage
// reduces the rows to sum and carry vectors and keeps their bits above the floor shift. The
// second stage adds the two vectors and subtracts the term from the read.
module icd_top_multiplier
  import icd_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        advance,
  input  logic [READ_BITS-1:0]        read,
  input  logic [READ_BITS-1:0]        neighbour,
  input  logic [COEF_BITS-1:0]        coefficient,
  output logic [CORRECTED_BITS-1:0]   corrected
);

  localparam int PRODUCT_BITS = READ_BITS + COEF_BITS;
  localparam int SHIFT = PRODUCT_BITS - TERM_BITS;
  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT =
    PRODUCT_BITS'(1) << (PRODUCT_BITS - 1) | PRODUCT_BITS'(1) << (READ_BITS - 1) | PRODUCT_BITS'(1) << (COEF_BITS - 1);

  function automatic logic [PRODUCT_BITS-1:0] majority(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial-product rows
  logic [COEF_BITS-1:0][PRODUCT_BITS-1:0] row;

  always_comb begin
    for (int j = 0; j < COEF_BITS - 1; j++) begin
      row[j] = '0;
      row[j][j +: READ_BITS] = {~(neighbour[READ_BITS-1] & coefficient[j]),
                                neighbour[READ_BITS-2:0] & {(READ_BITS-1){coefficient[j]}}};
    end
    row[COEF_BITS-1] = '0;
    row[COEF_BITS-1][COEF_BITS-1 +: READ_BITS] = {neighbour[READ_BITS-1] & coefficient[COEF_BITS-1],
                                                 ~(neighbour[READ_BITS-2:0] & {(READ_BITS-1){coefficient[COEF_BITS-1]}})};
  end

  // Carry-save reduction
  logic [PRODUCT_BITS-1:0] sum_a;
  logic [PRODUCT_BITS-1:0] carry_a;
  logic [PRODUCT_BITS-1:0] sum_b;
  logic [PRODUCT_BITS-1:0] carry_b;
  logic [PRODUCT_BITS-1:0] sum_c;
  logic [PRODUCT_BITS-1:0] carry_c;
  logic [PRODUCT_BITS-1:0] sum_d;
  logic [PRODUCT_BITS-1:0] carry_d;
  logic [PRODUCT_BITS-1:0] sum_e;
  logic [PRODUCT_BITS-1:0] carry_e;

  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = majority(row[0], row[1], row[2]);
  assign sum_b = row[3] ^ row[4] ^ row[5];
  assign carry_b = majority(row[3], row[4], row[5]);

  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = majority(sum_a, carry_a, sum_b);

  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = majority(sum_c, carry_c, carry_b);

  assign sum_e = sum_d ^ carry_d ^ SIGN_CONSTANT;
  assign carry_e = majority(sum_d, carry_d, SIGN_CONSTANT);

  // For every one of the 16,384 operand pairs the four carry-save levels leave the carry vector
  // empty in the five columns below the shift, so nothing carries out of the dropped bits.
  always_comb begin
    assert (carry_e[SHIFT-1:0] == '0);
  end

  // First stage
  logic [READ_BITS-1:0] read_q;
  logic [TERM_BITS-1:0] sum_q;
  logic [TERM_BITS-1:0] carry_q;

  always_ff @(posedge clk_core) begin
    if (advance) begin
      read_q <= read;
      sum_q <= sum_e[PRODUCT_BITS-1:SHIFT];
      carry_q <= carry_e[PRODUCT_BITS-1:SHIFT];
    end
  end

  // Second stage, which is the tile's distribution register
  logic [TERM_BITS-1:0] term;

  assign term = sum_q + carry_q;

  always_ff @(posedge clk_core) begin
    if (advance) begin
      corrected <= {{(CORRECTED_BITS-READ_BITS){read_q[READ_BITS-1]}}, read_q}
                 - {{(CORRECTED_BITS-TERM_BITS){term[TERM_BITS-1]}}, term};
    end
  end

endmodule

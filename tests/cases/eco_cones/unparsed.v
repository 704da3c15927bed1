// A netlist with a continuous assignment, which the patch cannot carry
module top(clk, a, y);
  input clk;
  input a;
  output y;
  wire n0;
  assign n0 = a;
  DFFHQNx1_ASAP7_75t_R \u_core.r$_DFF_P_  (
    .QN(y),
    .CLK(clk),
    .D(n0)
  );
endmodule

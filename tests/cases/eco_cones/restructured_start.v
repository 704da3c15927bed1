// Released netlist: a register, an output and a clock gate
module top(clk, a, b, c, e, y, z);
  input clk;
  input a;
  input b;
  input c;
  input e;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q0;
  wire q1;
  wire g0;
  wire lo;
  wire n5;
  wire q2;
  NAND2x1_ASAP7_75t_R _10_ (
    .Y(n1),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_R _11_ (
    .Y(n2),
    .A(n1)
  );
  OR2x2_ASAP7_75t_R _12_ (
    .Y(n3),
    .A(n2),
    .B(c)
  );
  XOR2x2_ASAP7_75t_R _13_ (
    .Y(n4),
    .A(q0),
    .B(c)
  );
  TIELOx1_ASAP7_75t_R _14_ (
    .L(lo)
  );
  ICGx1_ASAP7_75t_R \u_core.clockgate$_1  (
    .GCLK(g0),
    .CLK(clk),
    .ENA(e),
    .SE(lo)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r0$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(n3)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFFE_PP_  (
    .QN(q1),
    .CLK(g0),
    .D(n4)
  );
  OR2x2_ASAP7_75t_R _17_ (
    .Y(n5),
    .A(a),
    .B(1'b1)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFF_P_  (
    .QN(q2),
    .CLK(clk),
    .D(n5)
  );
  INVx1_ASAP7_75t_R _15_ (
    .Y(y),
    .A(q1)
  );
  AND2x2_ASAP7_75t_R _16_ (
    .Y(z),
    .A(q0),
    .B(q1)
  );
endmodule

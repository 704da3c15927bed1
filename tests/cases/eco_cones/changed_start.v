// Released netlist with two hardened blocks whose scan pins are chained
module top(clk, clk_cfg, rst_n, a, b, c, e, bus, y, z);
  input clk;
  input clk_cfg;
  input rst_n;
  input a;
  input b;
  input c;
  input e;
  input [1:0] bus;
  output y;
  output [1:0] z;
  wire n0;
  wire n1;
  wire n2;
  wire g0;
  wire lo;
  wire q0;
  wire q1;
  wire q2;
  wire q4;
  wire q5;
  wire q6;
  wire m0;
  wire m1;
  wire s0;
  wire p0;
  wire p1;
  AND2x2_ASAP7_75t_R _20_ (
    .Y(n0),
    .A(a),
    .B(b)
  );
  XOR2x2_ASAP7_75t_R _21_ (
    .Y(n1),
    .A(q0),
    .B(c)
  );
  OR2x2_ASAP7_75t_R _22_ (
    .Y(n2),
    .A(q0),
    .B(c)
  );
  TIELOx1_ASAP7_75t_R _23_ (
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
    .D(n0)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFFE_PP_  (
    .QN(q2),
    .CLK(g0),
    .D(b)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r4$_DFF_P_  (
    .QN(q4),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.r5$_DFF_P_  (
    .QN(q5),
    .CLK(clk_cfg),
    .D(c)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.hold$_DFF_P_  (
    .QN(q6),
    .CLK(clk),
    .D(a)
  );
  blk u_blk_0 (
    .din({ n2, q1 }),
    .dout({ m1, m0 }),
    .si(bus[1]),
    .so(s0)
  );
  blk u_blk_1 (
    .din({ m0, m1 }),
    .dout({ p1, p0 }),
    .si(s0),
    .so(z[1])
  );
  INVx1_ASAP7_75t_R _24_ (
    .Y(y),
    .A(q1)
  );
  AND2x2_ASAP7_75t_R _25_ (
    .Y(z[0]),
    .A(q0),
    .B(q2)
  );
endmodule

// changed_start.v with a new register, a new up flag and four changed sinks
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
  wire \u_core._00_ ;
  wire \u_core._01_ ;
  wire \u_core._02_ ;
  wire \u_core._03_ ;
  wire \u_core._04_ ;
  wire \u_core._05_ ;
  wire \u_core._06_ ;
  wire \u_reset._00_ ;
  wire \u_reset._01_ ;
  wire g0;
  wire lo;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q5;
  wire q6;
  wire up;
  wire m0;
  wire m1;
  wire s0;
  wire p0;
  wire p1;
  INVx1_ASAP7_75t_R \u_core._10_  (
    .Y(\u_core._00_ ),
    .A(q3)
  );
  AND3x1_ASAP7_75t_R \u_core._11_  (
    .Y(\u_core._01_ ),
    .A(a),
    .B(b),
    .C(\u_core._00_ )
  );
  XNOR2x2_ASAP7_75t_R \u_core._12_  (
    .Y(\u_core._02_ ),
    .A(c),
    .B(q0)
  );
  INVx1_ASAP7_75t_R \u_core._13_  (
    .Y(\u_core._03_ ),
    .A(\u_core._02_ )
  );
  AND2x2_ASAP7_75t_R \u_core._14_  (
    .Y(\u_core._04_ ),
    .A(e),
    .B(\u_core._00_ )
  );
  OR3x1_ASAP7_75t_R \u_core._15_  (
    .Y(\u_core._05_ ),
    .A(q0),
    .B(c),
    .C(m0)
  );
  INVx1_ASAP7_75t_R \u_core._16_  (
    .Y(\u_core._06_ ),
    .A(q0)
  );
  TIELOx1_ASAP7_75t_R \u_core._17_  (
    .L(lo)
  );
  TIEHIx1_ASAP7_75t_R \u_reset._10_  (
    .H(\u_reset._00_ )
  );
  ICGx1_ASAP7_75t_R \u_core.clockgate$_1  (
    .GCLK(g0),
    .CLK(clk),
    .ENA(\u_core._04_ ),
    .SE(lo)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r0$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(\u_core._01_ )
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(\u_core._03_ )
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFFE_PP_  (
    .QN(q2),
    .CLK(g0),
    .D(b)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r3$_DFF_P_  (
    .QN(q3),
    .CLK(clk),
    .D(bus[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.r5$_DFF_P_  (
    .QN(q5),
    .CLK(clk_cfg),
    .D(c)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset.up$_DFF_PN0_  (
    .QN(up),
    .CLK(clk_cfg),
    .D(\u_core._06_ ),
    .RESETN(rst_n),
    .SETN(\u_reset._00_ )
  );
  DFFHQNx1_ASAP7_75t_R \u_a.hold$_DFF_P_  (
    .QN(q6),
    .CLK(clk),
    .D(a)
  );
  blk u_blk_0 (
    .din({ \u_core._05_ , q1 }),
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
  INVx1_ASAP7_75t_R \u_core._18_  (
    .Y(y),
    .A(q1)
  );
  AND3x1_ASAP7_75t_R \u_reset._11_  (
    .Y(z[0]),
    .A(q0),
    .B(q2),
    .C(up)
  );
endmodule

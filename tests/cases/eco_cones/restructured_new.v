// The same function as restructured_start.v, built from other gates under other names
module top(clk, a, b, c, e, y, z);
  input clk;
  input a;
  input b;
  input c;
  input e;
  output y;
  output z;
  wire \u_core._00_ ;
  wire \u_core._01_ ;
  wire \u_core._02_ ;
  wire \u_core._03_ ;
  wire \u_core._05_ ;
  wire \u_core._06_ ;
  wire q0;
  wire q1;
  wire g0;
  wire lo;
  wire hi;
  wire q2;
  AO21x1_ASAP7_75t_R \u_core._04_  (
    .Y(\u_core._00_ ),
    .A1(b),
    .A2(a),
    .B(c)
  );
  XNOR2x2_ASAP7_75t_R \u_core._05_  (
    .Y(\u_core._01_ ),
    .A(c),
    .B(q0)
  );
  INVx1_ASAP7_75t_R \u_core._06_  (
    .Y(\u_core._02_ ),
    .A(\u_core._01_ )
  );
  TIELOx1_ASAP7_75t_R \u_core._07_  (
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
    .D(\u_core._00_ )
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFFE_PP_  (
    .QN(q1),
    .CLK(g0),
    .D(\u_core._02_ )
  );
  TIEHIx1_ASAP7_75t_R \u_core._13_  (
    .H(hi)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFF_P_  (
    .QN(q2),
    .CLK(clk),
    .D(hi)
  );
  INVx1_ASAP7_75t_R \u_core._08_  (
    .Y(\u_core._03_ ),
    .A(q1)
  );
  BUFx2_ASAP7_75t_R \u_core._09_  (
    .Y(y),
    .A(\u_core._03_ )
  );
  NOR2x1_ASAP7_75t_R \u_core._10_  (
    .Y(z),
    .A(\u_core._05_ ),
    .B(\u_core._06_ )
  );
  INVx1_ASAP7_75t_R \u_core._11_  (
    .Y(\u_core._05_ ),
    .A(q0)
  );
  INVx1_ASAP7_75t_R \u_core._12_  (
    .Y(\u_core._06_ ),
    .A(q1)
  );
endmodule

// regroup_start.v after a synthesis run that grouped and numbered the clock gates afresh
module top(clk, a, b, e, d);
  input clk;
  input a;
  input b;
  input e;
  input d;
  wire \u_core._00_ ;
  wire \u_core._01_ ;
  wire lo;
  wire g1;
  wire g2;
  wire q1;
  wire q2;
  NAND2x1_ASAP7_75t_R \u_core._02_  (
    .Y(\u_core._00_ ),
    .A(b),
    .B(a)
  );
  INVx1_ASAP7_75t_R \u_core._03_  (
    .Y(\u_core._01_ ),
    .A(\u_core._00_ )
  );
  TIELOx1_ASAP7_75t_R \u_core._04_  (
    .L(lo)
  );
  ICGx1_ASAP7_75t_R \u_core.clockgate$_3  (
    .GCLK(g1),
    .CLK(clk),
    .ENA(\u_core._01_ ),
    .SE(lo)
  );
  ICGx1_ASAP7_75t_R \u_core.clockgate$_2  (
    .GCLK(g2),
    .CLK(clk),
    .ENA(e),
    .SE(lo)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFFE_PP_  (
    .QN(q1),
    .CLK(g2),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFFE_PP_  (
    .QN(q2),
    .CLK(g1),
    .D(d)
  );
endmodule

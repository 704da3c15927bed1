// Two registers under one clock gate and a third under another
module top(clk, e, f, d);
  input clk;
  input e;
  input f;
  input d;
  wire lo;
  wire g1;
  wire g2;
  wire q1;
  wire q2;
  wire q3;
  TIELOx1_ASAP7_75t_R _70_ (
    .L(lo)
  );
  ICGx1_ASAP7_75t_R \u_core.clockgate$_1  (
    .GCLK(g1),
    .CLK(clk),
    .ENA(e),
    .SE(lo)
  );
  ICGx1_ASAP7_75t_R \u_core.clockgate$_2  (
    .GCLK(g2),
    .CLK(clk),
    .ENA(f),
    .SE(lo)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFFE_PP_  (
    .QN(q1),
    .CLK(g1),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFFE_PP_  (
    .QN(q2),
    .CLK(g1),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_other.r3$_DFFE_PP_  (
    .QN(q3),
    .CLK(g2),
    .D(d)
  );
endmodule

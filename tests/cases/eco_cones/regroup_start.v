// Two clock gates, each with its own enable
module top(clk, a, b, e, d);
  input clk;
  input a;
  input b;
  input e;
  input d;
  wire f;
  wire lo;
  wire g1;
  wire g2;
  wire q1;
  wire q2;
  AND2x2_ASAP7_75t_R _30_ (
    .Y(f),
    .A(a),
    .B(b)
  );
  TIELOx1_ASAP7_75t_R _31_ (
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
    .CLK(g2),
    .D(d)
  );
endmodule

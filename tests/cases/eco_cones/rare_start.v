// A register loaded with the AND of thirteen inputs
module top(clk, a, b, c, d, e, f, g, h, i, j, k, l, m, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input e;
  input f;
  input g;
  input h;
  input i;
  input j;
  input k;
  input l;
  input m;
  output y;
  wire t0;
  wire t1;
  wire t2;
  wire t3;
  AND5x1_ASAP7_75t_R _40_ (
    .Y(t0),
    .A(a),
    .B(b),
    .C(c),
    .D(d),
    .E(e)
  );
  AND5x1_ASAP7_75t_R _41_ (
    .Y(t1),
    .A(f),
    .B(g),
    .C(h),
    .D(i),
    .E(j)
  );
  AND3x1_ASAP7_75t_R _42_ (
    .Y(t2),
    .A(k),
    .B(l),
    .C(m)
  );
  AND3x1_ASAP7_75t_R _43_ (
    .Y(t3),
    .A(t0),
    .B(t1),
    .C(t2)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.r$_DFF_P_  (
    .QN(y),
    .CLK(clk),
    .D(t3)
  );
endmodule

// Patched: r takes (a AND b) OR c and gains an enable name; a new register s follows r
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q;
  wire qs;
  wire ns;
  AO21x1_ASAP7_75t_R g1 (.A1(a), .A2(b), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r$_DFFE_PP_  (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
  INVx1_ASAP7_75t_R g3 (.A(q), .Y(ns));
  DFFHQNx1_ASAP7_75t_R \s$_DFF_P_  (.CLK(clk), .D(ns), .QN(qs));
endmodule

// A netlist with two cells on one net
module top(a, b, y);
  input a;
  input b;
  output y;
  INVx1_ASAP7_75t_R _60_ (
    .Y(y),
    .A(a)
  );
  INVx1_ASAP7_75t_R _61_ (
    .Y(y),
    .A(b)
  );
endmodule

// A netlist with a cell whose output has no Liberty function
module top(a, y, z);
  input a;
  output y;
  output z;
  MYSTERYx1_ASAP7_75t_R _50_ (
    .Y(y),
    .A(a)
  );
  INVx1_ASAP7_75t_R _51_ (
    .Y(z),
    .A(a)
  );
endmodule

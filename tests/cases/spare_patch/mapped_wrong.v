// The same cut module with two inputs of its first gate swapped, a wrong mapping
module eco_cone(p0, p1, p2, p3, o0, o1);
  input p0;
  input p1;
  input p2;
  input p3;
  output o0;
  output o1;
  wire _01_;
  AOI21x1_ASAP7_75t_R _02_ (
    .Y(_01_),
    .A1(p0),
    .A2(p2),
    .B(p1)
  );
  INVx1_ASAP7_75t_R _03_ (
    .Y(o0),
    .A(_01_)
  );
  BUFx2_ASAP7_75t_R _04_ (
    .Y(o1),
    .A(p3)
  );
endmodule

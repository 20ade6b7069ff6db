module small (a, b, c, d, e, y, z);
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  output z;
  wire n0;
  wire n1;
  wire n2;

  AO21x1_ASAP7_75t_L u_compound_0 (.A1(a), .A2(b), .B(c), .Y(n0));
  AOI21x1_ASAP7_75t_L u_compound (.A1(n0), .A2(d), .B(e), .Y(n1));
  INVx1_ASAP7_75t_L u_weak (.A(n1), .Y(y));
  AOI22x1_ASAP7_75t_L u_allowed (.A1(a), .A2(b), .B1(c), .B2(d), .Y(n2));
  INVx2_ASAP7_75t_SL u_strong (.A(n2), .Y(z));
endmodule

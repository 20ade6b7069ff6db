// a netlist with 3 SLVT cells of 4, over the 25% cap
module too_many_slvt (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
endmodule

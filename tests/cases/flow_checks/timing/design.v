module small (clk, din, dout, spare);
  input clk;
  input din;
  output dout;
  output spare;
  wire q;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(din), .QN(q));
  INVx1_ASAP7_75t_L u_inv (.A(q), .Y(dout));
  TIELOx1_ASAP7_75t_L u_tie (.L(spare));
endmodule

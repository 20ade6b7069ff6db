module lze_engine (clk, pt_clk, reg_clk, d, q, pt_q);
  input clk;
  input pt_clk;
  input reg_clk;
  input d;
  output q;
  output pt_q;

  wire clk_leaf;
  wire pt_leaf;
  wire reg_leaf;
  wire n0;

  BUFx4_ASAP7_75t_L u_clk_buf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk_leaf), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk_leaf), .D(n0), .QN(q));
  BUFx4_ASAP7_75t_L u_pt_buf (.A(pt_clk), .Y(pt_leaf));
  DFFHQNx1_ASAP7_75t_L u_pt_flop (.CLK(pt_leaf), .D(d), .QN(pt_q));
  BUFx4_ASAP7_75t_L u_reg_buf (.A(reg_clk), .Y(reg_leaf));
endmodule

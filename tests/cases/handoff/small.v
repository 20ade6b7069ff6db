module small (clk,
    y,
    a);
 input clk;
 output y;
 input [1:0] a;

 AND2x2_ASAP7_75t_L u_and (.A(a[0]),
    .B(a[1]),
    .Y(y));
endmodule

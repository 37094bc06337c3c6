module pair_block (clk, a, y);
 input clk;
 input a;
 output y;

 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(a), .QN(y));
endmodule

module pair_top (clk, d, q);
 input clk;
 input d;
 output q;

 wire launched;
 wire passed;

 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launched));
 pair_block \column[0].u_block  (.clk(clk), .a(launched), .y(passed));
 pair_block \column[1].u_block  (.clk(clk), .a(passed), .y(q));
endmodule

module pair_top (clk, d, enable, scan_en, q);
 input clk;
 input d;
 input enable;
 input scan_en;
 output q;

 wire launched;
 wire passed;

 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launched));
 pair_block \column[0].u_block  (.clk(clk), .a(launched), .enable(enable), .scan_en(scan_en), .y(passed));
 pair_block \column[1].u_block  (.clk(clk), .a(passed), .enable(enable), .scan_en(scan_en), .y(q));
endmodule

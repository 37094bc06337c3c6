module pair_block (clk, a, enable, scan_en, y);
 input clk;
 input a;
 input enable;
 input scan_en;
 output y;

 wire gated;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(gated), .D(a), .QN(y));
endmodule

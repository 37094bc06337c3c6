// Zero-delay models of the kit's scan flop, clock gate and reset flop for netlist and RTL simulation.
//
// The kit's own models build these cells from UDPs that update in the active
// region and take their clocks through delayed_* nets that only a timing
// simulator drives. Verilator reads no UDPs, and in a zero-delay simulation
// an active-region flop races the flop after it. These models update in the
// NBA region instead and keep the kit's four-state function. Only the RVT
// names are given here, and the scan shift driver derives the LVT and SLVT
// names from them.

`timescale 1ns / 1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= SE ? ~SI : ~D;
  end
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  // SETN wins over RESETN, as in the kit's table
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// Registered 16 x 16 spill crossbar, one leaf clock gate per register.
module spa_crossbar (
  input  logic             execute_clk,
  input  logic             scan_en,
  input  logic             step,
  input  logic [15:0]      load,
  input  logic [15:0][3:0] source,
  input  logic [15:0][9:0] send,
  output logic [15:0][9:0] hold
);

  for (genvar d = 0; d < 16; d++) begin : g_register
    logic       register_clk;
    logic [9:0] value;

    // Registers keep their value through a tile reset, so the enable carries no reset term.
    spa_clock_gate u_gate (
      .clk         (execute_clk),
      .enable      (step & load[d]),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= send[source[d]];
    end

    assign hold[d] = value;
  end

endmodule

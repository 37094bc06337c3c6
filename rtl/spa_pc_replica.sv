// Copy of the sequencer's issue and pc, placed beside one column.
module spa_pc_replica (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       issue_in,
  input  logic [7:0] pc_in,
  output logic       issue,         // instr_run of the column's tile
  output logic [7:0] pc             // SRAM address of the column
);

  logic       issue_q;
  logic [7:0] pc_q;
  logic       replica_clk;

  spa_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue_in | issue_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (replica_clk)
  );

  always_ff @(posedge replica_clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue_in;
    end
  end

  always_ff @(posedge replica_clk) begin
    pc_q <= pc_in;
  end

  assign issue = issue_q;
  assign pc = pc_q;

endmodule

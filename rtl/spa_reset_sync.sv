// Reset synchronizer: asynchronous assertion, release after STAGES clocks.
module spa_reset_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_sync = stage[STAGES-1];

endmodule

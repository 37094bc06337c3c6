// Core reset synchronizer and its distribution pipeline to the tiles and the top.
module spa_core_reset (
  input  logic       clk,
  input  logic       rst_n,         // core_rst_n pin
  output logic       top_rst_n,
  output logic [7:0] tile_rst_n
);

  logic sync_rst_n;
  logic root_rst_n;

  spa_reset_sync #(
    .STAGES (4)
  ) u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (sync_rst_n)
  );

  // PIPELINE
  // Plain flops of equal depth to every tile, so that all tiles leave reset in
  // the same cycle. The synchronizer holds its output low for at least four
  // sampling edges, and the pipeline keeps that width. The top logic takes its
  // reset one stage earlier, so that nothing reaches a tile in the cycle in
  // which the tile enters reset. The tile flops share one input and carry keep,
  // so that synthesis leaves one beside each tile instead of merging them.
  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
  end

  assign top_rst_n = root_rst_n;

  for (genvar t = 0; t < 8; t++) begin : tile
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= root_rst_n;
    end
  end

endmodule

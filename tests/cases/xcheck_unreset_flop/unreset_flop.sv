// Bad input for the four-state reset check: tile 3's spill_out_valid behaves as a flop without reset.
`timescale 1ns / 1ps

module xcheck_unreset_flop;

  // The flop is set unknown just after the tile's reset ends, when the execute
  // gate has closed, as if the reset had never reached it.
  initial begin
    @(posedge spa_xcheck_tb.u_cluster.column[3].u_tile.core_rst_n);
    #0.1;
    force spa_xcheck_tb.u_cluster.column[3].u_tile.spill_out_valid = 1'bx;
    #0.1;
    release spa_xcheck_tb.u_cluster.column[3].u_tile.spill_out_valid;
  end

endmodule

// Power-up from a set start state: the bench's powerup test with the link's flush handshake and FIFOs preset.
`timescale 1ns / 1ps

module spa_powerup_tb;

  spa_cluster_tb bench ();

  // START STATE
  // Written at time 0, before any clock edge, with both resets low. A beat
  // for the input FIFO goes into entry 0, as {first beat, beat}, with the
  // write pointer at 1. The output FIFO takes both pointers, each with its
  // Gray copy. What is not given keeps the value that the simulator chose.
  logic [2:0]  core_state;
  logic [2:0]  link_state;
  logic [63:0] fifo_beat;
  logic [7:0]  output_pointers;   // {write, read}

  initial begin
    if ($value$plusargs("core_state=%b", core_state)) begin
      if (!$value$plusargs("link_state=%b", link_state)) begin
        $display("BENCH FAIL: +core_state needs +link_state");
        $finish;
      end
      bench.dut.u_link.u_flush.core_state = core_state;
      bench.dut.u_link.u_flush.link_state = link_state;
      $display("start state: core_state %03b, link_state %03b", core_state, link_state);
    end
    if ($value$plusargs("fifo_beat=%h", fifo_beat)) begin
      bench.dut.u_link.u_input_fifo.write_pointer = 4'd1;
      bench.dut.u_link.u_input_fifo.write_pointer_gray = 4'd1;
      bench.dut.u_link.u_input_fifo.g_entry[0].word = {1'b1, fifo_beat};
      $display("start state: input FIFO entry 0 %016h, first beat", fifo_beat);
    end
    if ($value$plusargs("output_pointers=%h", output_pointers)) begin
      bench.dut.u_link.u_output_fifo.write_pointer = output_pointers[7:4];
      bench.dut.u_link.u_output_fifo.write_pointer_gray = output_pointers[7:4] ^ (output_pointers[7:4] >> 1);
      bench.dut.u_link.u_output_fifo.read_pointer = output_pointers[3:0];
      bench.dut.u_link.u_output_fifo.read_pointer_gray = output_pointers[3:0] ^ (output_pointers[3:0] >> 1);
      $display("start state: output FIFO write pointer %0d, read pointer %0d", output_pointers[7:4],
               output_pointers[3:0]);
    end
  end

endmodule

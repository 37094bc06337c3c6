// Link input register, packet beat counter and input FIFO write.
module spa_link_framer (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        scan_en,
  input  logic        accept_next,        // both sides run in the next cycle
  input  logic        link_running,
  input  logic        port_open,          // closed by a reset of either domain without a clock
  input  logic [3:0]  fifo_used,

  // LINK PINS
  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,

  // INPUT FIFO
  output logic        fifo_write,
  output logic [64:0] fifo_data           // {first beat of a packet, beat}
);

  logic        ready_q;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic [2:0]  beats_left;                // data beats still to come in this packet
  logic [2:0]  packet_data_beats;
  logic        beat_clk;

  // READY
  // Ready is a register, so it must leave room for a beat taken in this cycle and
  // one more in the next.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_next && (fifo_used + {3'd0, beat_valid}) <= 4'd6;
    end
  end

  // A reset of either domain closes the port in the cycle it starts, without
  // waiting for a synchronizer.
  assign link_in_ready = ready_q && port_open;

  // INPUT REGISTER
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= link_in_valid && link_in_ready;
    end
  end

  spa_clock_gate u_beat_gate (
    .clk         (link_clk),
    .enable      (link_in_ready || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= link_in_data;
  end

  // BEAT COUNTER
  // Every accepted beat is counted, also one that a flush then drops, so that the
  // rest of a packet cut by a core reset is never taken for a header.
  always_comb begin
    case (beat_data[63:60])
      4'd1:    packet_data_beats = 3'd4;
      4'd2:    packet_data_beats = 3'd1;
      4'd3:    packet_data_beats = 3'd1;
      default: packet_data_beats = 3'd0;
    endcase
  end

  assign beat_first = beats_left == 3'd0;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      beats_left <= 3'd0;
    end else if (beat_valid) begin
      beats_left <= beat_first ? packet_data_beats : beats_left - 3'd1;
    end
  end

  // FIFO WRITE
  assign fifo_write = beat_valid && link_running;
  assign fifo_data  = {beat_first, beat_data};

endmodule

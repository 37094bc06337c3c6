// Link output register, sending each output packet as a header beat and a data beat.
module spa_link_out (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        scan_en,
  input  logic        link_running,
  output logic        packet_open,        // header sent, data beat not yet loaded

  // OUTPUT FIFO
  input  logic [79:0] fifo_data,          // {kind, source, tag, data}
  input  logic        fifo_empty,
  output logic        fifo_read,

  // LINK PINS
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready
);

  logic        start;
  logic        available;
  logic        load;
  logic        take;
  logic        second_beat;               // the next beat is the data beat
  logic [63:0] header;
  logic        out_clk;

  // LOAD
  // link_out_ready drives the load without a register, so that a beat can follow
  // every transfer and the link runs at one beat per cycle.
  // A packet whose header has left is finished even when a flush begins, and valid
  // never falls before its beat is taken, so the host only sees whole packets.
  assign start       = link_running && !fifo_empty;
  assign available   = second_beat || start;
  assign load        = link_out_ready || !link_out_valid;
  assign take        = load && available;
  assign fifo_read   = take && second_beat;
  assign packet_open = second_beat;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      link_out_valid <= 1'b0;
      second_beat    <= 1'b0;
    end else begin
      if (load) begin
        link_out_valid <= available;
      end
      if (take) begin
        second_beat <= !second_beat;
      end
    end
  end

  // OUTPUT REGISTER
  assign header = {2'b00, fifo_data[79:78], 1'b0, fifo_data[77:75], 45'd0, fifo_data[74:64]};

  spa_clock_gate u_out_gate (
    .clk         (link_clk),
    .enable      (take || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    link_out_data <= second_beat ? fifo_data[63:0] : header;
  end

endmodule

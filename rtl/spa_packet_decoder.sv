// Input beat register and host packet decoder in the core domain.
module spa_packet_decoder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_running,       // core side of the link out of flush

  // INPUT FIFO
  input  logic [64:0] fifo_data,          // {first beat of a packet, beat}
  input  logic        fifo_empty,
  output logic        fifo_read,

  // HOLDING SLOT AND RESPONSES
  input  logic        access_busy,
  input  logic        status_busy,
  output logic [63:0] beat_data,
  output logic        access_header,      // load the slot fields from beat_data
  output logic        access_data,        // load the slot data from beat_data
  output logic        access_ready,       // the access in the slot has all its beats
  output logic        status_read,
  output logic        status_clear,

  // SEQUENCER AND STAGING
  output logic        seq_run_arm,
  output logic [31:0] seq_run_count,
  output logic        seq_halt_arm,
  output logic        stage_beat_valid,
  output logic [1:0]  stage_beat
);

  localparam logic [3:0] OP_INSTR_WRITE  = 4'd1;
  localparam logic [3:0] OP_ENTRY_WRITE  = 4'd2;
  localparam logic [3:0] OP_BANK_WRITE   = 4'd3;
  localparam logic [3:0] OP_BANK_READ    = 4'd4;
  localparam logic [3:0] OP_SET_LENGTH   = 4'd5;
  localparam logic [3:0] OP_RUN          = 4'd6;
  localparam logic [3:0] OP_HALT         = 4'd7;
  localparam logic [3:0] OP_STATUS_READ  = 4'd8;
  localparam logic [3:0] OP_STATUS_CLEAR = 4'd9;
  localparam logic [3:0] OP_BIST_START   = 4'd10;

  logic       beat_valid;
  logic       beat_first;
  logic [3:0] opcode;
  logic       is_access;
  logic [2:0] packet_data_beats;
  logic [2:0] beats_left;                 // data beats still to come in this packet
  logic       instr_beats;                // the data beats are instruction beats
  logic       stall;
  logic       consume;
  logic       header;
  logic       data_beat;
  logic       run_decode;
  logic       beat_clk;
  logic       count_clk;

  // OPCODE
  assign opcode = beat_data[63:60];

  assign is_access = opcode == OP_INSTR_WRITE
                  || opcode == OP_ENTRY_WRITE
                  || opcode == OP_BANK_WRITE
                  || opcode == OP_BANK_READ
                  || opcode == OP_SET_LENGTH
                  || opcode == OP_BIST_START;

  always_comb begin
    case (opcode)
      OP_INSTR_WRITE: packet_data_beats = 3'd4;
      OP_ENTRY_WRITE: packet_data_beats = 3'd1;
      OP_BANK_WRITE:  packet_data_beats = 3'd1;
      default:        packet_data_beats = 3'd0;
    endcase
  end

  // HANDSHAKE
  // An access header waits while the slot is taken, and a status read while an
  // earlier status packet still waits. Data beats never wait. A beat still in the
  // register when a flush starts is dropped, not decoded.
  assign stall     = beat_first && ((is_access && access_busy) || (opcode == OP_STATUS_READ && status_busy));
  assign consume   = core_running && beat_valid && !stall;
  assign fifo_read = core_running && !fifo_empty && (!beat_valid || consume);

  // BEAT REGISTER
  // A flush of either domain clears the decoder, so a partial packet is dropped and
  // beats without the first flag are skipped up to the next header.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_running) begin
      beat_valid  <= 1'b0;
      beats_left  <= 3'd0;
      instr_beats <= 1'b0;
    end else begin
      if (fifo_read) begin
        beat_valid <= 1'b1;
      end else if (consume) begin
        beat_valid <= 1'b0;
      end
      if (header) begin
        beats_left  <= packet_data_beats;
        instr_beats <= opcode == OP_INSTR_WRITE;
      end else if (data_beat) begin
        beats_left <= beats_left - 3'd1;
      end
    end
  end

  spa_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (fifo_read || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= fifo_data[64];
    beat_data  <= fifo_data[63:0];
  end

  // DECODE
  assign header     = consume && beat_first;
  assign data_beat  = consume && !beat_first && beats_left != 3'd0;
  assign run_decode = header && opcode == OP_RUN;

  assign access_header = header && is_access;
  assign access_data   = data_beat;
  assign access_ready  = (access_header && packet_data_beats == 3'd0) || (data_beat && beats_left == 3'd1);
  assign status_read   = header && opcode == OP_STATUS_READ;
  assign status_clear  = header && opcode == OP_STATUS_CLEAR;

  // SEQUENCER AND STAGING OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seq_run_arm      <= 1'b0;
      seq_halt_arm     <= 1'b0;
      stage_beat_valid <= 1'b0;
      stage_beat       <= 2'd0;
    end else begin
      seq_run_arm      <= run_decode;
      seq_halt_arm     <= header && opcode == OP_HALT;
      stage_beat_valid <= data_beat && instr_beats;
      if (data_beat) begin
        stage_beat <= 2'(3'd4 - beats_left);
      end
    end
  end

  spa_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (run_decode || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n) begin
      seq_run_count <= 32'd0;
    end else begin
      seq_run_count <= beat_data[31:0];
    end
  end

endmodule

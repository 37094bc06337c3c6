// Holding slot for configuration accesses and their hand-off to the top.
module spa_config_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_running,

  // DECODER
  input  logic [63:0] beat_data,
  input  logic        access_header,
  input  logic        access_data,
  input  logic        access_ready,
  input  logic        stage_beat_valid,
  output logic        access_busy,

  // BANK RESPONSE
  input  logic        response_held,
  output logic        bank_read_pending,  // a BANK_READ whose response has not entered the output FIFO
  output logic        bank_response_capture,
  output logic [1:0]  response_bank,
  output logic [7:0]  response_address,

  // SEQUENCER
  input  logic        seq_halted,
  output logic        seq_set_length,
  output logic [8:0]  seq_length,

  // INSTRUCTION STAGING
  output logic        stage_write,
  output logic [2:0]  stage_column,
  output logic        stage_half,
  output logic [7:0]  stage_addr,
  output logic [63:0] stage_data,

  // ENTRY WRITE
  output logic        cfg_spill_valid,
  output logic [2:0]  cfg_spill_tile,
  output logic [5:0]  cfg_spill_tag,
  output logic [63:0] cfg_spill_data,
  input  logic        cfg_spill_taken,

  // BANK ACCESS
  output logic        cfg_bank_valid,
  output logic        cfg_bank_write,
  output logic [1:0]  cfg_bank_sel,
  output logic [7:0]  cfg_bank_addr,
  output logic [63:0] cfg_bank_data,
  input  logic        cfg_bank_taken,
  input  logic        cfg_bank_rsp_valid,

  // BIST
  output logic        bist_start
);

  localparam logic [3:0] OP_INSTR_WRITE = 4'd1;
  localparam logic [3:0] OP_ENTRY_WRITE = 4'd2;
  localparam logic [3:0] OP_BANK_WRITE  = 4'd3;
  localparam logic [3:0] OP_BANK_READ   = 4'd4;
  localparam logic [3:0] OP_SET_LENGTH  = 4'd5;
  localparam logic [3:0] OP_BIST_START  = 4'd10;

  logic [3:0]  slot_opcode;
  logic [2:0]  slot_select;               // column, tile or bank
  logic        slot_half;                 // half or group
  logic [8:0]  slot_address;              // step, entry, bank address or length
  logic [63:0] slot_data;
  logic        slot_valid;
  logic        slot_done;
  logic        slot_read;
  logic        read_taken;
  logic        read_in_flight;
  logic        read_discard;              // the read was ordered before a flush
  logic        field_clk;
  logic        data_clk;

  // SLOT FIELDS
  spa_clock_gate u_field_gate (
    .clk         (core_clk),
    .enable      (access_header || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!core_rst_n) begin
      slot_opcode  <= 4'd0;
      slot_select  <= 3'd0;
      slot_half    <= 1'b0;
      slot_address <= 9'd0;
    end else begin
      slot_opcode  <= beat_data[63:60];
      if (beat_data[63:60] == OP_BANK_WRITE || beat_data[63:60] == OP_BANK_READ) begin
        slot_select <= {1'b0, beat_data[57:56]};
      end else begin
        slot_select <= beat_data[58:56];
      end
      if (beat_data[63:60] == OP_ENTRY_WRITE) begin
        slot_half    <= beat_data[53];
        slot_address <= {4'd0, beat_data[52:48]};
      end else begin
        slot_half    <= beat_data[52];
        slot_address <= beat_data[8:0];
      end
    end
  end

  // SLOT DATA
  spa_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (access_data || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slot_data <= beat_data;
  end

  // HAND-OFF
  // The slot turns valid in the cycle of the last staged beat, so the SRAM write
  // waits one cycle for that beat to reach the staging register.
  assign stage_write     = slot_valid && slot_opcode == OP_INSTR_WRITE && seq_halted && !stage_beat_valid;
  assign seq_set_length  = slot_valid && slot_opcode == OP_SET_LENGTH && seq_halted;
  assign bist_start      = slot_valid && slot_opcode == OP_BIST_START && seq_halted;
  assign cfg_spill_valid = slot_valid && slot_opcode == OP_ENTRY_WRITE;
  assign cfg_bank_valid  = slot_valid && (slot_opcode == OP_BANK_WRITE || slot_opcode == OP_BANK_READ);

  assign slot_done = stage_write
                  || seq_set_length
                  || bist_start
                  || (cfg_spill_valid && cfg_spill_taken)
                  || (cfg_bank_valid && cfg_bank_taken);

  // A link reset alone leaves the slot as it is, so the access completes.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= 1'b0;
    end else if (access_ready) begin
      slot_valid <= 1'b1;
    end else if (slot_done) begin
      slot_valid <= 1'b0;
    end
  end

  // BANK READ
  // The response of a read that was decoded before a flush is dropped, because the
  // host that asked for it has been reset.
  assign slot_read  = slot_valid && slot_opcode == OP_BANK_READ;
  assign read_taken = slot_read && cfg_bank_taken;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_in_flight <= 1'b0;
      read_discard   <= 1'b0;
    end else begin
      if (read_taken) begin
        read_in_flight <= 1'b1;
      end else if (cfg_bank_rsp_valid) begin
        read_in_flight <= 1'b0;
      end
      if (read_in_flight && cfg_bank_rsp_valid) begin
        read_discard <= 1'b0;
      end else if (!core_running && (slot_read || read_in_flight)) begin
        read_discard <= 1'b1;
      end
    end
  end

  assign bank_response_capture = read_in_flight && cfg_bank_rsp_valid && !read_discard && core_running;
  assign bank_read_pending     = ((slot_read || read_in_flight) && !read_discard) || response_held;
  assign access_busy           = slot_valid || read_in_flight || response_held;
  assign response_bank         = slot_select[1:0];
  assign response_address      = slot_address[7:0];

  // OUTPUTS
  assign seq_length     = slot_address;
  assign stage_column   = slot_select;
  assign stage_half     = slot_half;
  assign stage_addr     = slot_address[7:0];
  assign stage_data     = slot_data;
  assign cfg_spill_tile = slot_select;
  assign cfg_spill_tag  = {slot_half, slot_address[4:0]};
  assign cfg_spill_data = slot_data;
  assign cfg_bank_write = slot_opcode == OP_BANK_WRITE;
  assign cfg_bank_sel   = slot_select[1:0];
  assign cfg_bank_addr  = slot_address[7:0];
  assign cfg_bank_data  = slot_data;

endmodule

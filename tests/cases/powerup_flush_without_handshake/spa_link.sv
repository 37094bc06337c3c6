// Bad input for the power-up check: the host link as wired to the flush handshake beside it, from commit 2836e9b.
module spa_link (
  input  logic        core_clk,
  input  logic        core_rst_n,          // core reset, already synchronized (core domain, synchronous use)
  input  logic        link_clk,
  input  logic        link_rst_n,          // link_rst_n pin, asynchronous: synchronize here
  input  logic        core_rst_pin_n,      // core_rst_n pin, asynchronous
  input  logic        scan_en,

  // LINK PINS (link_clk)
  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,

  // SEQUENCER (all core_clk from here on)
  output logic        seq_run_arm,         // one-cycle pulse: arm RUN with seq_run_count
  output logic [31:0] seq_run_count,
  output logic        seq_halt_arm,        // one-cycle pulse: arm HALT
  output logic        seq_set_length,      // one-cycle pulse, only while seq_halted: L = seq_length, pc = 0
  output logic [8:0]  seq_length,
  input  logic        seq_running,
  input  logic        seq_halted,          // no step issued for 8 cycles, no BIST running
  input  logic [7:0]  seq_pc,

  // INSTRUCTION STAGING
  output logic        stage_beat_valid,    // one-cycle pulse: beat stage_beat of column stage_column
  output logic [2:0]  stage_column,
  output logic [1:0]  stage_beat,
  output logic [63:0] stage_data,
  output logic        stage_write,         // one-cycle pulse, only while seq_halted: write staging to SRAM
  output logic        stage_half,
  output logic [7:0]  stage_addr,

  // ENTRY WRITE THROUGH THE SPILL NETWORK
  output logic        cfg_spill_valid,     // held until cfg_spill_taken
  output logic [2:0]  cfg_spill_tile,
  output logic [5:0]  cfg_spill_tag,       // {group, entry}
  output logic [63:0] cfg_spill_data,
  input  logic        cfg_spill_taken,     // one-cycle pulse: loaded into the destination register

  // BANK ACCESS
  output logic        cfg_bank_valid,      // held until cfg_bank_taken
  output logic        cfg_bank_write,
  output logic [1:0]  cfg_bank_sel,
  output logic [7:0]  cfg_bank_addr,
  output logic [63:0] cfg_bank_data,
  input  logic        cfg_bank_taken,      // one-cycle pulse: the bank is accessed at the end of this cycle
  input  logic        cfg_bank_rsp_valid,  // one-cycle pulse, a fixed number of cycles after a read is taken
  input  logic [63:0] cfg_bank_rsp_data,

  // BIST
  output logic        bist_start,          // one-cycle pulse, only while seq_halted
  input  logic        bist_done,
  input  logic [19:0] bist_fail,           // bit 2c+h instruction SRAM of column c half h, 16+k state bank k

  // VECTORS TO THE HOST (from the host destination register)
  input  logic        vec_valid,
  input  logic [2:0]  vec_tile,
  input  logic [10:0] vec_tag,
  input  logic [63:0] vec_data,

  // STICKY FLAG EVENTS (one-cycle pulses)
  input  logic        flag_spill_collision,
  input  logic        flag_bank_collision,
  input  logic        flag_write_collision,
  input  logic        flag_neighbour_drop
);

  // RESETS AND FLUSH
  logic link_reset_n;
  logic core_running;
  logic core_clear;
  logic link_reset_seen;
  logic link_running;
  logic link_running_next;
  logic link_clear;
  logic core_running_seen;
  logic link_packet_open;
  logic core_pin_seen_n;

  spa_reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .rst_n_sync (link_reset_n)
  );

  // The core reset pin, asserted at once in the link domain, closes link_in_ready.
  spa_reset_sync #(
    .STAGES (2)
  ) u_core_pin_reset (
    .clk        (link_clk),
    .rst_n      (core_rst_pin_n),
    .rst_n_sync (core_pin_seen_n)
  );

  spa_link_flush u_flush (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_running      (core_running),
    .core_clear        (core_clear),
    .link_reset_seen   (link_reset_seen),
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_packet_open  (link_packet_open),
    .link_running      (link_running),
    .link_running_next (link_running_next),
    .link_clear        (link_clear),
    .core_running_seen (core_running_seen)
  );

  // INPUT PATH
  logic        in_write;
  logic [64:0] in_write_data;
  logic [3:0]  in_used;
  logic        in_read;
  logic [64:0] in_read_data;
  logic        in_empty;

  spa_link_framer u_framer (
    .link_clk      (link_clk),
    .link_reset_n  (link_reset_n),
    .scan_en       (scan_en),
    .accept_next   (link_running_next && core_running_seen),
    .link_running  (link_running),
    .port_open     (core_pin_seen_n && link_reset_n),
    .fifo_used     (in_used),
    .link_in_valid (link_in_valid),
    .link_in_data  (link_in_data),
    .link_in_ready (link_in_ready),
    .fifo_write    (in_write),
    .fifo_data     (in_write_data)
  );

  spa_async_fifo #(
    .WIDTH (65)
  ) u_input_fifo (
    .scan_en       (scan_en),
    .write_clk     (link_clk),
    .write_reset_n (link_reset_n),
    .write_clear   (link_clear),
    .write_enable  (in_write),
    .write_data    (in_write_data),
    .write_full    (),
    .write_used    (in_used),
    .read_clk      (core_clk),
    .read_clear    (core_clear),
    .read_enable   (in_read),
    .read_data     (in_read_data),
    .read_empty    (in_empty)
  );

  // DECODER
  logic [63:0] beat_data;
  logic        access_header;
  logic        access_data;
  logic        access_ready;
  logic        access_busy;
  logic        status_read;
  logic        status_clear;
  logic        status_busy;

  spa_packet_decoder u_decoder (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .core_running     (core_running),
    .fifo_data        (in_read_data),
    .fifo_empty       (in_empty),
    .fifo_read        (in_read),
    .access_busy      (access_busy),
    .status_busy      (status_busy),
    .beat_data        (beat_data),
    .access_header    (access_header),
    .access_data      (access_data),
    .access_ready     (access_ready),
    .status_read      (status_read),
    .status_clear     (status_clear),
    .seq_run_arm      (seq_run_arm),
    .seq_run_count    (seq_run_count),
    .seq_halt_arm     (seq_halt_arm),
    .stage_beat_valid (stage_beat_valid),
    .stage_beat       (stage_beat)
  );

  // CONFIGURATION ENGINE
  logic        response_held;
  logic        bank_read_pending;
  logic        bank_response_capture;
  logic [1:0]  response_bank;
  logic [7:0]  response_address;

  spa_config_engine u_config (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .core_running          (core_running),
    .beat_data             (beat_data),
    .access_header         (access_header),
    .access_data           (access_data),
    .access_ready          (access_ready),
    .stage_beat_valid      (stage_beat_valid),
    .access_busy           (access_busy),
    .response_held         (response_held),
    .bank_read_pending     (bank_read_pending),
    .bank_response_capture (bank_response_capture),
    .response_bank         (response_bank),
    .response_address      (response_address),
    .seq_halted            (seq_halted),
    .seq_set_length        (seq_set_length),
    .seq_length            (seq_length),
    .stage_write           (stage_write),
    .stage_column          (stage_column),
    .stage_half            (stage_half),
    .stage_addr            (stage_addr),
    .stage_data            (stage_data),
    .cfg_spill_valid       (cfg_spill_valid),
    .cfg_spill_tile        (cfg_spill_tile),
    .cfg_spill_tag         (cfg_spill_tag),
    .cfg_spill_data        (cfg_spill_data),
    .cfg_spill_taken       (cfg_spill_taken),
    .cfg_bank_valid        (cfg_bank_valid),
    .cfg_bank_write        (cfg_bank_write),
    .cfg_bank_sel          (cfg_bank_sel),
    .cfg_bank_addr         (cfg_bank_addr),
    .cfg_bank_data         (cfg_bank_data),
    .cfg_bank_taken        (cfg_bank_taken),
    .cfg_bank_rsp_valid    (cfg_bank_rsp_valid),
    .bist_start            (bist_start)
  );

  // STATUS
  logic        vector_drop;
  logic [63:0] status_word;

  spa_status u_status (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .status_clear         (status_clear),
    .flag_spill_collision (flag_spill_collision),
    .flag_bank_collision  (flag_bank_collision),
    .flag_write_collision (flag_write_collision),
    .vector_drop          (vector_drop),
    .flag_neighbour_drop  (flag_neighbour_drop),
    .link_reset_seen      (link_reset_seen),
    .seq_running          (seq_running),
    .access_pending       (access_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .seq_pc               (seq_pc),
    .status_word          (status_word)
  );

  // OUTPUT PATH
  logic        out_write;
  logic [79:0] out_write_data;
  logic        out_full;
  logic [3:0]  out_used;
  logic        out_read;
  logic [79:0] out_read_data;
  logic        out_empty;

  spa_output_packer u_packer (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .core_running          (core_running),
    .vec_valid             (vec_valid),
    .vec_tile              (vec_tile),
    .vec_tag               (vec_tag),
    .vec_data              (vec_data),
    .vector_drop           (vector_drop),
    .status_read           (status_read),
    .status_word           (status_word),
    .status_busy           (status_busy),
    .bank_read_pending     (bank_read_pending),
    .bank_response_capture (bank_response_capture),
    .bank_response_data    (cfg_bank_rsp_data),
    .response_bank         (response_bank),
    .response_address      (response_address),
    .response_held         (response_held),
    .fifo_full             (out_full),
    .fifo_used             (out_used),
    .fifo_write            (out_write),
    .fifo_data             (out_write_data)
  );

  // Packet headers are stored as kind, source and tag, so an entry is 80 bits wide.
  spa_async_fifo #(
    .WIDTH (80)
  ) u_output_fifo (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_reset_n (core_rst_n),
    .write_clear   (core_clear),
    .write_enable  (out_write),
    .write_data    (out_write_data),
    .write_full    (out_full),
    .write_used    (out_used),
    .read_clk      (link_clk),
    .read_clear    (link_clear),
    .read_enable   (out_read),
    .read_data     (out_read_data),
    .read_empty    (out_empty)
  );

  spa_link_out u_link_out (
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .scan_en        (scan_en),
    .link_running   (link_running),
    .packet_open    (link_packet_open),
    .fifo_data      (out_read_data),
    .fifo_empty     (out_empty),
    .fifo_read      (out_read),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready)
  );

endmodule

// Slice processor array cluster: eight tiles and the top that feeds them.
module spa_cluster (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        sched_start,

  // HOST LINK
  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,

  // EAST NEIGHBOUR
  input  logic        spill_east_in_valid,
  input  logic [8:0]  spill_east_in_tag,
  input  logic [63:0] spill_east_in_data,
  output logic        spill_east_in_ready,
  output logic        spill_east_out_valid,
  output logic [8:0]  spill_east_out_tag,
  output logic [63:0] spill_east_out_data,
  input  logic        spill_east_out_ready,

  // WEST NEIGHBOUR
  input  logic        spill_west_in_valid,
  input  logic [8:0]  spill_west_in_tag,
  input  logic [63:0] spill_west_in_data,
  output logic        spill_west_in_ready,
  output logic        spill_west_out_valid,
  output logic [8:0]  spill_west_out_tag,
  output logic [63:0] spill_west_out_data,
  input  logic        spill_west_out_ready,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] scan_in,      // chains 40 to 47 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0] scan_out
);

  // RESET
  logic       top_rst_n;
  logic [7:0] tile_rst_n;

  spa_core_reset u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .top_rst_n  (top_rst_n),
    .tile_rst_n (tile_rst_n)
  );

  // LINK AND CONFIGURATION ENGINE
  logic        seq_run_arm;
  logic [31:0] seq_run_count;
  logic        seq_halt_arm;
  logic        seq_set_length;
  logic [8:0]  seq_length;
  logic        seq_running;
  logic        seq_halted;
  logic        seq_issue;
  logic [7:0]  seq_pc;

  logic        stage_beat_valid;
  logic [2:0]  stage_column;
  logic [1:0]  stage_beat;
  logic [63:0] stage_data;
  logic        stage_write;
  logic        stage_half;
  logic [7:0]  stage_addr;

  logic        cfg_spill_valid;
  logic [2:0]  cfg_spill_tile;
  logic [5:0]  cfg_spill_tag;
  logic [63:0] cfg_spill_data;
  logic        cfg_spill_taken;

  logic        cfg_bank_valid;
  logic        cfg_bank_write;
  logic [1:0]  cfg_bank_sel;
  logic [7:0]  cfg_bank_addr;
  logic [63:0] cfg_bank_data;
  logic        cfg_bank_taken;
  logic        cfg_bank_rsp_valid;
  logic [63:0] cfg_bank_rsp_data;

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [19:0] bist_fail;

  logic        vec_valid;
  logic [2:0]  vec_tile;
  logic [10:0] vec_tag;
  logic [63:0] vec_data;

  logic        flag_spill_collision;
  logic        flag_bank_collision;
  logic        flag_write_collision;
  logic        flag_neighbour_drop;

  spa_link u_link (
    .core_clk             (core_clk),
    .core_rst_n           (top_rst_n),
    .link_clk             (link_clk),
    .link_rst_n           (link_rst_n),
    .core_rst_pin_n       (core_rst_n),
    .scan_en              (scan_en),
    .link_in_valid        (link_in_valid),
    .link_in_data         (link_in_data),
    .link_in_ready        (link_in_ready),
    .link_out_valid       (link_out_valid),
    .link_out_data        (link_out_data),
    .link_out_ready       (link_out_ready),
    .seq_run_arm          (seq_run_arm),
    .seq_run_count        (seq_run_count),
    .seq_halt_arm         (seq_halt_arm),
    .seq_set_length       (seq_set_length),
    .seq_length           (seq_length),
    .seq_running          (seq_running),
    .seq_halted           (seq_halted),
    .seq_pc               (seq_pc),
    .stage_beat_valid     (stage_beat_valid),
    .stage_column         (stage_column),
    .stage_beat           (stage_beat),
    .stage_data           (stage_data),
    .stage_write          (stage_write),
    .stage_half           (stage_half),
    .stage_addr           (stage_addr),
    .cfg_spill_valid      (cfg_spill_valid),
    .cfg_spill_tile       (cfg_spill_tile),
    .cfg_spill_tag        (cfg_spill_tag),
    .cfg_spill_data       (cfg_spill_data),
    .cfg_spill_taken      (cfg_spill_taken),
    .cfg_bank_valid       (cfg_bank_valid),
    .cfg_bank_write       (cfg_bank_write),
    .cfg_bank_sel         (cfg_bank_sel),
    .cfg_bank_addr        (cfg_bank_addr),
    .cfg_bank_data        (cfg_bank_data),
    .cfg_bank_taken       (cfg_bank_taken),
    .cfg_bank_rsp_valid   (cfg_bank_rsp_valid),
    .cfg_bank_rsp_data    (cfg_bank_rsp_data),
    .bist_start           (bist_start),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .vec_valid            (vec_valid),
    .vec_tile             (vec_tile),
    .vec_tag              (vec_tag),
    .vec_data             (vec_data),
    .flag_spill_collision (flag_spill_collision),
    .flag_bank_collision  (flag_bank_collision),
    .flag_write_collision (flag_write_collision),
    .flag_neighbour_drop  (flag_neighbour_drop)
  );

  // SEQUENCER
  spa_sequencer u_sequencer (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .sched_start (sched_start),
    .run_arm     (seq_run_arm),
    .run_count   (seq_run_count),
    .halt_arm    (seq_halt_arm),
    .set_length  (seq_set_length),
    .length      (seq_length),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .issue       (seq_issue),
    .pc          (seq_pc),
    .running     (seq_running),
    .halted      (seq_halted)
  );

  // COLUMNS
  logic [7:0]       column_bist_busy;
  logic [7:0]       column_bist_done;
  logic [15:0]      column_bist_fail;

  logic [7:0]       tile_out_valid;
  logic [7:0][10:0] tile_out_tag;
  logic [7:0][63:0] tile_out_data;
  logic [7:0]       tile_in_valid;
  logic [7:0][5:0]  tile_in_tag;
  logic [7:0][63:0] tile_in_data;

  logic [7:0]       tile_req_valid;
  logic [7:0]       tile_req_write;
  logic [7:0][1:0]  tile_req_bank;
  logic [7:0][7:0]  tile_req_addr;
  logic [7:0][63:0] tile_req_data;
  logic [7:0]       tile_rsp_valid;
  logic [7:0][63:0] tile_rsp_data;
  logic [7:0]       tile_write_collision;

  for (genvar c = 0; c < 8; c++) begin : column
    logic         instr_run;
    logic [7:0]   fetch_pc;
    logic [511:0] instr_word;

    spa_pc_replica u_replica (
      .clk      (core_clk),
      .rst_n    (top_rst_n),
      .scan_en  (scan_en),
      .issue_in (seq_issue),
      .pc_in    (seq_pc),
      .issue    (instr_run),
      .pc       (fetch_pc)
    );

    spa_instr_column #(
      .COLUMN (3'(c))
    ) u_instr (
      .clk              (core_clk),
      .rst_n            (top_rst_n),
      .scan_en          (scan_en),
      .stage_beat_valid (stage_beat_valid),
      .stage_column     (stage_column),
      .stage_beat       (stage_beat),
      .stage_data       (stage_data),
      .stage_write      (stage_write),
      .stage_half       (stage_half),
      .stage_addr       (stage_addr),
      .issue            (instr_run),
      .pc               (fetch_pc),
      .instr_word       (instr_word),
      .bist_start       (bist_start),
      .bist_busy        (column_bist_busy[c]),
      .bist_done        (column_bist_done[c]),
      .bist_fail        (column_bist_fail[2*c +: 2])
    );

    spa_tile u_tile (
      .core_clk        (core_clk),
      .core_rst_n      (tile_rst_n[c]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[5*c +: 5]),
      .scan_out        (scan_out[5*c +: 5]),
      .instr_word      (instr_word),
      .instr_run       (instr_run),
      .spill_out_valid (tile_out_valid[c]),
      .spill_out_tag   (tile_out_tag[c]),
      .spill_out_data  (tile_out_data[c]),
      .spill_in_valid  (tile_in_valid[c]),
      .spill_in_tag    (tile_in_tag[c]),
      .spill_in_data   (tile_in_data[c]),
      .state_req_valid (tile_req_valid[c]),
      .state_req_write (tile_req_write[c]),
      .state_req_bank  (tile_req_bank[c]),
      .state_req_addr  (tile_req_addr[c]),
      .state_req_data  (tile_req_data[c]),
      .state_rsp_valid (tile_rsp_valid[c]),
      .state_rsp_data  (tile_rsp_data[c]),
      .write_collision (tile_write_collision[c])
    );
  end

  assign scan_out[47:40] = 8'h00;

  // SPILL NETWORK
  spa_spill_network u_spill (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .tile_out_valid  (tile_out_valid),
    .tile_out_tag    (tile_out_tag),
    .tile_out_data   (tile_out_data),
    .tile_in_valid   (tile_in_valid),
    .tile_in_tag     (tile_in_tag),
    .tile_in_data    (tile_in_data),
    .east_in_valid   (spill_east_in_valid),
    .east_in_tag     (spill_east_in_tag),
    .east_in_data    (spill_east_in_data),
    .east_in_ready   (spill_east_in_ready),
    .west_in_valid   (spill_west_in_valid),
    .west_in_tag     (spill_west_in_tag),
    .west_in_data    (spill_west_in_data),
    .west_in_ready   (spill_west_in_ready),
    .east_out_valid  (spill_east_out_valid),
    .east_out_tag    (spill_east_out_tag),
    .east_out_data   (spill_east_out_data),
    .east_out_ready  (spill_east_out_ready),
    .west_out_valid  (spill_west_out_valid),
    .west_out_tag    (spill_west_out_tag),
    .west_out_data   (spill_west_out_data),
    .west_out_ready  (spill_west_out_ready),
    .cfg_valid       (cfg_spill_valid),
    .cfg_tile        (cfg_spill_tile),
    .cfg_tag         (cfg_spill_tag),
    .cfg_data        (cfg_spill_data),
    .cfg_taken       (cfg_spill_taken),
    .host_valid      (vec_valid),
    .host_tile       (vec_tile),
    .host_tag        (vec_tag),
    .host_data       (vec_data),
    .spill_collision (flag_spill_collision),
    .neighbour_drop  (flag_neighbour_drop)
  );

  // STATE BANKS
  logic       state_bist_busy;
  logic       state_bist_done;
  logic [3:0] state_bist_fail;

  spa_state_arbiter u_state (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .req_valid      (tile_req_valid),
    .req_write      (tile_req_write),
    .req_bank       (tile_req_bank),
    .req_addr       (tile_req_addr),
    .req_data       (tile_req_data),
    .rsp_valid      (tile_rsp_valid),
    .rsp_data       (tile_rsp_data),
    .cfg_valid      (cfg_bank_valid),
    .cfg_write      (cfg_bank_write),
    .cfg_bank       (cfg_bank_sel),
    .cfg_addr       (cfg_bank_addr),
    .cfg_data       (cfg_bank_data),
    .cfg_taken      (cfg_bank_taken),
    .cfg_rsp_valid  (cfg_bank_rsp_valid),
    .cfg_rsp_data   (cfg_bank_rsp_data),
    .bist_start     (bist_start),
    .bist_busy      (state_bist_busy),
    .bist_done      (state_bist_done),
    .bist_fail      (state_bist_fail),
    .bank_collision (flag_bank_collision)
  );

  // BIST AND FLAG SUMMARY
  assign bist_busy = (|column_bist_busy) | state_bist_busy;
  assign bist_done = (&column_bist_done) & state_bist_done;
  assign bist_fail = {state_bist_fail, column_bist_fail};
  assign flag_write_collision = |tile_write_collision;

endmodule

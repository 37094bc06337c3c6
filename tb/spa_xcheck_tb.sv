// Four-state reset check: no control output of the cluster or of a tile is unknown once both resets have acted.
`timescale 1ns / 1ps

module spa_xcheck_tb;

  localparam real CORE_HALF_NS    = 0.625;
  localparam real LINK_HALF_NS    = 0.8;
  localparam int  RESET_CYCLES    = 8;     // link cycles, over 10 core cycles
  localparam int  IDLE_CYCLES     = 256;   // core cycles checked halted and idle
  localparam int  ACCESS_CYCLES   = 512;   // core cycles checked from the first access beat
  localparam int  CLUSTER_SIGNALS = 12;
  localparam int  TILE_SIGNALS    = 16;
  localparam int  SIGNALS         = CLUSTER_SIGNALS + 8 * TILE_SIGNALS;

  // CLOCKS
  // The link clock starts 0.3 ns after the core clock.
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(LINK_HALF_NS) link_clk = ~link_clk;
  end

  // PINS
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        link_in_valid = 1'b0;
  logic [63:0] link_in_data = '0;
  wire         link_in_ready;
  wire         link_out_valid;
  wire  [63:0] link_out_data;
  wire         spill_east_in_ready;
  wire         spill_east_out_valid;
  wire  [8:0]  spill_east_out_tag;
  wire  [63:0] spill_east_out_data;
  wire         spill_west_in_ready;
  wire         spill_west_out_valid;
  wire  [8:0]  spill_west_out_tag;
  wire  [63:0] spill_west_out_data;
  wire  [47:0] scan_out;

  spa_cluster u_cluster (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .link_clk             (link_clk),
    .link_rst_n           (link_rst_n),
    .sched_start          (1'b0),
    .link_in_valid        (link_in_valid),
    .link_in_data         (link_in_data),
    .link_in_ready        (link_in_ready),
    .link_out_valid       (link_out_valid),
    .link_out_data        (link_out_data),
    .link_out_ready       (1'b1),
    .spill_east_in_valid  (1'b0),
    .spill_east_in_tag    (9'd0),
    .spill_east_in_data   (64'd0),
    .spill_east_in_ready  (spill_east_in_ready),
    .spill_east_out_valid (spill_east_out_valid),
    .spill_east_out_tag   (spill_east_out_tag),
    .spill_east_out_data  (spill_east_out_data),
    .spill_east_out_ready (1'b1),
    .spill_west_in_valid  (1'b0),
    .spill_west_in_tag    (9'd0),
    .spill_west_in_data   (64'd0),
    .spill_west_in_ready  (spill_west_in_ready),
    .spill_west_out_valid (spill_west_out_valid),
    .spill_west_out_tag   (spill_west_out_tag),
    .spill_west_out_data  (spill_west_out_data),
    .spill_west_out_ready (1'b1),
    .scan_en              (1'b0),
    .scan_in              (48'd0),
    .scan_out             (scan_out)
  );

  // UNKNOWN VALUES
  // A signal is sampled mid-cycle. A payload counts only while its valid is 1.
  logic        checking = 1'b0;
  string       phase = "idle";
  string       label [SIGNALS];
  int unsigned unknown [SIGNALS];
  realtime     first_time [SIGNALS];
  string       first_phase [SIGNALS];

  task automatic watch(input int id, input string name, input logic [63:0] value, input logic qualifier);
    label[id] = name;
    if (checking && qualifier === 1'b1 && $isunknown(value)) begin
      if (unknown[id] == 0) begin
        first_time[id]  = $realtime;
        first_phase[id] = phase;
      end
      unknown[id]++;
    end
  endtask

  // CLUSTER PORTS
  // Valids, readies and scan outputs are control. Beats and spills are payload.
  always @(negedge link_clk) begin
    watch(0, "link_in_ready", 64'(link_in_ready), 1'b1);
    watch(1, "link_out_valid", 64'(link_out_valid), 1'b1);
    watch(2, "link_out_data", link_out_data, link_out_valid);
  end

  always @(negedge core_clk) begin
    watch(3, "spill_east_in_ready", 64'(spill_east_in_ready), 1'b1);
    watch(4, "spill_west_in_ready", 64'(spill_west_in_ready), 1'b1);
    watch(5, "spill_east_out_valid", 64'(spill_east_out_valid), 1'b1);
    watch(6, "spill_west_out_valid", 64'(spill_west_out_valid), 1'b1);
    watch(7, "spill_east_out_tag", 64'(spill_east_out_tag), spill_east_out_valid);
    watch(8, "spill_east_out_data", spill_east_out_data, spill_east_out_valid);
    watch(9, "spill_west_out_tag", 64'(spill_west_out_tag), spill_west_out_valid);
    watch(10, "spill_west_out_data", spill_west_out_data, spill_west_out_valid);
    watch(11, "scan_out", 64'(scan_out), 1'b1);
  end

  // TILE PORTS
  // The tile's valids, state_req_write and write_collision are control, and so
  // are the reset and valids that the top drives into the tile.
  for (genvar c = 0; c < 8; c++) begin : column
    localparam int BASE = CLUSTER_SIGNALS + c * TILE_SIGNALS;
    string tile;

    initial tile = $sformatf("column[%0d].u_tile.", c);

    always @(negedge core_clk) begin
      watch(BASE + 0, {tile, "spill_out_valid"}, 64'(u_cluster.column[c].u_tile.spill_out_valid), 1'b1);
      watch(BASE + 1, {tile, "state_req_valid"}, 64'(u_cluster.column[c].u_tile.state_req_valid), 1'b1);
      watch(BASE + 2, {tile, "state_req_write"}, 64'(u_cluster.column[c].u_tile.state_req_write), 1'b1);
      watch(BASE + 3, {tile, "write_collision"}, 64'(u_cluster.column[c].u_tile.write_collision), 1'b1);
      watch(BASE + 4, {tile, "spill_out_tag"}, 64'(u_cluster.column[c].u_tile.spill_out_tag),
            u_cluster.column[c].u_tile.spill_out_valid);
      watch(BASE + 5, {tile, "spill_out_data"}, u_cluster.column[c].u_tile.spill_out_data,
            u_cluster.column[c].u_tile.spill_out_valid);
      watch(BASE + 6, {tile, "state_req_bank"}, 64'(u_cluster.column[c].u_tile.state_req_bank),
            u_cluster.column[c].u_tile.state_req_valid);
      watch(BASE + 7, {tile, "state_req_addr"}, 64'(u_cluster.column[c].u_tile.state_req_addr),
            u_cluster.column[c].u_tile.state_req_valid);
      watch(BASE + 8, {tile, "state_req_data"}, u_cluster.column[c].u_tile.state_req_data,
            u_cluster.column[c].u_tile.state_req_valid & u_cluster.column[c].u_tile.state_req_write);
      watch(BASE + 9, {tile, "core_rst_n"}, 64'(u_cluster.column[c].u_tile.core_rst_n), 1'b1);
      watch(BASE + 10, {tile, "instr_run"}, 64'(u_cluster.column[c].u_tile.instr_run), 1'b1);
      watch(BASE + 11, {tile, "spill_in_valid"}, 64'(u_cluster.column[c].u_tile.spill_in_valid), 1'b1);
      watch(BASE + 12, {tile, "state_rsp_valid"}, 64'(u_cluster.column[c].u_tile.state_rsp_valid), 1'b1);
      watch(BASE + 13, {tile, "spill_in_tag"}, 64'(u_cluster.column[c].u_tile.spill_in_tag),
            u_cluster.column[c].u_tile.spill_in_valid);
      watch(BASE + 14, {tile, "spill_in_data"}, u_cluster.column[c].u_tile.spill_in_data,
            u_cluster.column[c].u_tile.spill_in_valid);
      watch(BASE + 15, {tile, "state_rsp_data"}, u_cluster.column[c].u_tile.state_rsp_data,
            u_cluster.column[c].u_tile.state_rsp_valid);
    end
  end

  // HOST
  int unsigned beats_out = 0;
  int unsigned entry_writes = 0;

  always @(posedge link_clk) begin
    if (checking && link_out_valid === 1'b1) begin
      beats_out++;
    end
  end

  always @(posedge core_clk) begin
    if (checking && u_cluster.column[3].u_tile.spill_in_valid === 1'b1) begin
      entry_writes++;
    end
  end

  // A beat is offered after a falling edge and leaves at the next rising edge
  // at which link_in_ready is high.
  task automatic send(input logic [63:0] beat);
    logic accepted;
    @(negedge link_clk);
    link_in_valid = 1'b1;
    link_in_data  = beat;
    accepted = 1'b0;
    for (int cycle = 0; cycle < 1000 && !accepted; cycle++) begin
      accepted = link_in_ready === 1'b1;
      @(negedge link_clk);
    end
    link_in_valid = 1'b0;
    link_in_data  = '0;
    if (!accepted) begin
      $display("xcheck FAIL: link_in_ready never rose for beat %016h", beat);
      $finish;
    end
  endtask

  // RUN
  // The flops hold X until the resets act. Both pins fall between clock
  // edges, stay low for RESET_CYCLES link cycles and rise together.
  initial begin
    repeat (4) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge link_clk);
    #0.2;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "access";
    send({4'd2, 1'b0, 3'd3, 2'b0, 1'b1, 5'd2, 48'd0});       // ENTRY_WRITE tile 3, group 1, entry 2
    send(64'h0123_4567_89ab_cdef);
    send({4'd3, 2'b0, 2'd1, 48'd0, 8'd5});                   // BANK_WRITE bank 1, address 5
    send(64'hfedc_ba98_7654_3210);
    send({4'd4, 2'b0, 2'd1, 48'd0, 8'd5});                   // BANK_READ bank 1, address 5
    send({4'd8, 60'd0});                                     // STATUS_READ
    repeat (ACCESS_CYCLES) @(posedge core_clk);

    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failures;
    failures = 0;
    $display("xcheck: resets held %0d link cycles, checked %0d idle core cycles and %0d after the first access beat",
             RESET_CYCLES, IDLE_CYCLES, ACCESS_CYCLES);
    $display("xcheck: %0d signals watched, %0d link_out beats, %0d entry writes into tile 3",
             SIGNALS, beats_out, entry_writes);
    for (int id = 0; id < SIGNALS; id++) begin
      if (unknown[id] != 0) begin
        $display("xcheck: unknown %s, first at %0.3f ns (%s), in %0d samples",
                 label[id], first_time[id], first_phase[id], unknown[id]);
        failures++;
      end
    end
    // BANK_DATA and STATUS are two beats each.
    if (beats_out != 4 || entry_writes != 1) begin
      $display("xcheck: the configuration access did not complete");
      failures++;
    end
    if (failures == 0) begin
      $display("xcheck PASS");
    end else begin
      $display("xcheck FAIL: %0d problems", failures);
    end
  endtask

endmodule

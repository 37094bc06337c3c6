// Tile of sixteen slice processors with carry lookahead, spill crossbar and port registers.
module spa_tile #(
  parameter int STATE_ENTRIES = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [511:0] instr_word,
  input  logic         instr_run,
  output logic         spill_out_valid,
  output logic [10:0]  spill_out_tag,
  output logic [63:0]  spill_out_data,
  input  logic         spill_in_valid,
  input  logic [5:0]   spill_in_tag,
  input  logic [63:0]  spill_in_data,
  output logic         state_req_valid,
  output logic         state_req_write,
  output logic [1:0]   state_req_bank,
  output logic [7:0]   state_req_addr,
  output logic [63:0]  state_req_data,
  input  logic         state_rsp_valid,
  input  logic [63:0]  state_rsp_data,
  output logic         write_collision
);

  localparam int SLICES = 16;

  // Chains are stitched after synthesis.
  assign scan_out = 5'b0;

  // RUN PIPELINE
  // These three flops run on the free clock and drive the root gate enables.
  // The execute enable is formed a cycle ahead from every source that loads
  // or clears an execute register.
  logic       run_i;            // word on instr_word this cycle
  logic       run_x;            // instruction register holds a step
  logic       execute_enable;   // execute gate needed next cycle
  logic [3:0] response_valid;   // response delay line

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run_i          <= 1'b0;
      run_x          <= 1'b0;
      execute_enable <= 1'b0;
    end else begin
      run_i          <= instr_run;
      run_x          <= run_i;
      execute_enable <= run_i | run_x | (|response_valid[2:0]);
    end
  end

  // No step takes effect at an edge inside the tile reset.
  logic step;

  assign step = run_x & core_rst_n;

  // ROOT CLOCK GATES
  logic fetch_clk;
  logic execute_clk;
  logic write_clk;
  logic write_request;

  spa_clock_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (run_i | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  spa_clock_gate u_execute_gate (
    .clk         (core_clk),
    .enable      (execute_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  // Port valids enter this enable directly. A registered copy would open the gate
  // one edge after a spill or response into a halted tile.
  assign write_request = run_x | spill_in_valid | state_rsp_valid | write_collision;

  spa_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_request | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // INSTRUCTION REGISTER
  // Reserved bits (slice bit 29, tile bit 31) are not stored. The register also
  // loads during a tile reset, which is harmless because run_x is then low.
  logic [SLICES-1:0][28:0] slice_instr;
  logic [30:0]             tile_instr;

  always_ff @(posedge fetch_clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_instr[s]     <= instr_word[30*s +: 29];
      slice_instr[s + 8] <= instr_word[30*s + 272 +: 29];  // above the tile field
    end
    tile_instr <= instr_word[270:240];
  end

  // TILE FIELD
  logic       spill_en;
  logic [1:0] spill_route;
  logic [2:0] spill_tile;
  logic       spill_group;
  logic [4:0] spill_entry;
  logic       state_en;
  logic       state_write;
  logic [1:0] state_bank;
  logic [3:0] addr_slice;
  logic [4:0] addr_entry;
  logic       group;
  logic [4:0] entry;

  assign spill_en    = tile_instr[0];
  assign spill_route = tile_instr[2:1];
  assign spill_tile  = tile_instr[5:3];
  assign spill_group = tile_instr[6];
  assign spill_entry = tile_instr[11:7];
  assign state_en    = tile_instr[12];
  assign state_write = tile_instr[13];
  assign state_bank  = tile_instr[15:14];
  assign addr_slice  = tile_instr[19:16];
  assign addr_entry  = tile_instr[24:20];
  assign group       = tile_instr[25];
  assign entry       = tile_instr[30:26];

  // SLICES
  logic [SLICES-1:0][STATE_ENTRIES-1:0][7:0] entries;
  logic [SLICES-1:0][9:0]                    cross_hold;
  logic [SLICES-1:0][9:0]                    cross_send;
  logic [SLICES-1:0][3:0]                    cross_source;
  logic [SLICES-1:0]                         cross_load;
  logic [SLICES-1:0]                         slice_generate;
  logic [SLICES-1:0]                         slice_propagate;
  logic [SLICES-1:0]                         arith;
  logic [SLICES-1:0][1:0]                    cmode;
  logic [SLICES-1:0]                         carry_in;
  logic [SLICES-1:0]                         writes;
  logic [SLICES-1:0][4:0]                    dst;
  logic [SLICES-1:0][7:0]                    result;
  logic [SLICES-1:0][7:0]                    data_byte;
  logic [SLICES-1:0][7:0]                    address_byte;
  logic [SLICES-1:0]                         spill_lost;
  logic [SLICES-1:0]                         response_lost;

  logic       spill_write;
  logic       response_pending;
  logic       response_group;
  logic [4:0] response_entry;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LANE = s % 8;
    localparam bit SLICE_GROUP = s >= 8;

    spa_slice #(
      .STATE_ENTRIES (STATE_ENTRIES)
    ) u_slice (
      .instr           (slice_instr[s]),
      .entries         (entries[s]),
      .cross_hold      (cross_hold[s]),
      .data_code       (entry),
      .address_code    (addr_entry),
      .carry_in        (carry_in[s]),
      .slice_generate  (slice_generate[s]),
      .slice_propagate (slice_propagate[s]),
      .arith           (arith[s]),
      .cmode           (cmode[s]),
      .writes          (writes[s]),
      .dst             (dst[s]),
      .result          (result[s]),
      .send            (cross_send[s]),
      .cross_source    (cross_source[s]),
      .cross_load      (cross_load[s]),
      .data_byte       (data_byte[s]),
      .address_byte    (address_byte[s])
    );

    spa_state_file #(
      .STATE_ENTRIES (STATE_ENTRIES)
    ) u_state_file (
      .write_clk        (write_clk),
      .scan_en          (scan_en),
      .alu_write        (step & writes[s]),
      .alu_entry        (dst[s]),
      .alu_data         (result[s]),
      .spill_write      (spill_write & (spill_in_tag[5] == SLICE_GROUP)),
      .spill_entry      (spill_in_tag[4:0]),
      .spill_data       (spill_in_data[8*LANE +: 8]),
      .response_pending (response_pending & (response_group == SLICE_GROUP)),
      .response_valid   (state_rsp_valid),
      .response_entry   (response_entry),
      .response_data    (state_rsp_data[8*LANE +: 8]),
      .entries          (entries[s]),
      .spill_lost       (spill_lost[s]),
      .response_lost    (response_lost[s])
    );
  end

  // CARRY LOOKAHEAD
  for (genvar g = 0; g < 2; g++) begin : g_group
    spa_group_lookahead u_lookahead (
      .execute_clk     (execute_clk),
      .rst_n           (core_rst_n),
      .step            (step),
      .slice_generate  (slice_generate[8*g +: 8]),
      .slice_propagate (slice_propagate[8*g +: 8]),
      .arith           (arith[8*g +: 8]),
      .cmode           (cmode[8*g +: 8]),
      .carry_in        (carry_in[8*g +: 8])
    );
  end

  // SPILL CROSSBAR
  spa_crossbar u_crossbar (
    .execute_clk (execute_clk),
    .scan_en     (scan_en),
    .step        (step),
    .load        (cross_load),
    .source      (cross_source),
    .send        (cross_send),
    .hold        (cross_hold)
  );

  // GROUP VALUE AND ADDRESS
  logic [63:0] group_value;
  logic [7:0]  address;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign group_value[8*k +: 8] = group ? data_byte[k + 8] : data_byte[k];
  end

  assign address = address_byte[addr_slice];

  // SPILL OUT PORT
  logic spill_load;
  logic spill_clk;

  assign spill_load = step & spill_en;

  always_ff @(posedge execute_clk) begin
    if (!core_rst_n) begin
      spill_out_valid <= 1'b0;
    end else begin
      spill_out_valid <= spill_load;
    end
  end

  spa_clock_gate u_spill_gate (
    .clk         (execute_clk),
    .enable      (spill_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_out_tag  <= {spill_route, spill_tile, spill_group, spill_entry};
    spill_out_data <= group_value;
  end

  // STATE REQUEST PORT
  logic request_load;
  logic write_load;
  logic request_clk;
  logic request_data_clk;

  assign request_load = step & state_en;
  assign write_load   = request_load & state_write;

  always_ff @(posedge execute_clk) begin
    if (!core_rst_n) begin
      state_req_valid <= 1'b0;
    end else begin
      state_req_valid <= request_load;
    end
  end

  spa_clock_gate u_request_gate (
    .clk         (execute_clk),
    .enable      (request_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    state_req_write <= state_write;
    state_req_bank  <= state_bank;
    state_req_addr  <= address;
  end

  // Read requests leave the data register alone.
  spa_clock_gate u_request_data_gate (
    .clk         (execute_clk),
    .enable      (write_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    state_req_data <= group_value;
  end

  // RESPONSE DELAY LINE
  // Stage k holds the destination of the read that executed k + 1 cycles ago.
  logic [3:0][5:0] response_target;  // {group, entry}

  always_ff @(posedge execute_clk) begin
    if (!core_rst_n) begin
      response_valid <= 4'b0;
    end else begin
      response_valid <= {response_valid[2:0], request_load & ~state_write};
    end
  end

  always_ff @(posedge execute_clk) begin
    response_target <= {response_target[2:0], group, entry};
  end

  assign response_group = response_target[3][5];
  assign response_entry = response_target[3][4:0];

  // WRITE SOURCES
  assign spill_write      = spill_in_valid & core_rst_n;
  assign response_pending = response_valid[3] & core_rst_n;

  // WRITE COLLISION
  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      write_collision <= 1'b0;
    end else begin
      write_collision <= (|spill_lost) | (state_rsp_valid & (|response_lost));
    end
  end

endmodule

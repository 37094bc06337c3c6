// State banks: request registers, bank arbitration, four SRAMs, responses and BIST.
module spa_state_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // TILE REQUESTS
  input  logic [7:0]       req_valid,
  input  logic [7:0]       req_write,
  input  logic [7:0][1:0]  req_bank,
  input  logic [7:0][7:0]  req_addr,
  input  logic [7:0][63:0] req_data,

  // TILE RESPONSES
  output logic [7:0]       rsp_valid,
  output logic [7:0][63:0] rsp_data,

  // CONFIGURATION ENGINE
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [1:0]       cfg_bank,
  input  logic [7:0]       cfg_addr,
  input  logic [63:0]      cfg_data,
  output logic             cfg_taken,
  output logic             cfg_rsp_valid,
  output logic [63:0]      cfg_rsp_data,

  // BIST
  input  logic             bist_start,
  output logic             bist_busy,
  output logic             bist_done,
  output logic [3:0]       bist_fail,

  output logic             bank_collision
);

  logic              op_valid;
  logic              op_write;
  logic [7:0]        op_addr;
  logic              write_value;
  logic              expect_value;

  logic [7:0][3:0]   pending;       // [tile] one-hot bank of a registered request
  logic [7:0]        pending_write;
  logic [7:0][7:0]   pending_addr;
  logic [7:0][63:0]  pending_data;

  logic [3:0][7:0]   read_tile_q;   // [bank] tile that gets this cycle's read data
  logic [3:0]        read_cfg_q;
  logic              check_q;
  logic              check_expect_q;
  logic [3:0]        fail_q;
  logic              collision_q;

  logic [3:0][7:0]   read_tile_next;
  logic [3:0]        read_cfg_next;
  logic [3:0]        collide;
  logic [3:0]        cfg_grant;
  logic [3:0][63:0]  bank_word;

  // MARCH ENGINE
  spa_march u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .write_value  (write_value),
    .expect_value (expect_value),
    .busy         (bist_busy),
    .done         (bist_done)
  );

  // REQUEST REGISTERS
  for (genvar t = 0; t < 8; t++) begin : request
    logic [3:0]  bank_q;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [63:0] data_q;
    logic        request_clk;

    spa_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[t] | (bank_q != 4'b0000) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!rst_n) begin
        bank_q <= 4'b0000;
      end else begin
        bank_q <= {4{req_valid[t]}} & (4'b0001 << req_bank[t]);
      end
    end

    always_ff @(posedge request_clk) begin
      write_q <= req_write[t];
      addr_q <= req_addr[t];
      data_q <= req_data[t];
    end

    assign pending[t] = bank_q;
    assign pending_write[t] = write_q;
    assign pending_addr[t] = addr_q;
    assign pending_data[t] = data_q;
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [7:0]  contender;
    logic [7:0]  lower;
    logic [7:0]  grant;
    logic        cfg_hit;
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_addr;
    logic [63:0] bank_data;

    for (genvar t = 0; t < 8; t++) begin : tile
      assign contender[t] = pending[t][b];
    end

    // Arbitration, lowest tile wins
    assign lower[0] = 1'b0;
    for (genvar t = 1; t < 8; t++) begin : prefix
      assign lower[t] = |contender[t-1:0];
    end

    assign grant = contender & ~lower;
    assign collide[b] = |(contender & lower);

    // The engine only takes a bank that no tile wants, and none during BIST.
    assign cfg_hit = cfg_valid & (cfg_bank == 2'(b)) & ~bist_busy;
    assign cfg_grant[b] = cfg_hit & (contender == 8'h00);

    // Bank pins
    logic        write_term [8];
    logic [7:0]  addr_term [8];
    logic [63:0] data_term [8];

    for (genvar t = 0; t < 8; t++) begin : term
      assign write_term[t] = grant[t] & pending_write[t];
      assign addr_term[t] = {8{grant[t]}} & pending_addr[t];
      assign data_term[t] = {64{grant[t]}} & pending_data[t];
    end

    logic        cfg_write_term;
    logic [7:0]  cfg_addr_term;
    logic [63:0] cfg_data_term;

    assign cfg_write_term = cfg_grant[b] & cfg_write;
    assign cfg_addr_term = {8{cfg_grant[b]}} & cfg_addr;
    assign cfg_data_term = {64{cfg_grant[b]}} & cfg_data;

    always_comb begin
      bank_write = cfg_write_term | (op_valid & op_write);
      bank_addr = cfg_addr_term | ({8{op_valid}} & op_addr);
      bank_data = cfg_data_term | {64{op_valid & write_value}};
      for (int t = 0; t < 8; t++) begin
        bank_write = bank_write | write_term[t];
        bank_addr = bank_addr | addr_term[t];
        bank_data = bank_data | data_term[t];
      end
    end

    assign bank_enable = (contender != 8'h00) | cfg_grant[b] | op_valid;

    spa_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (bank_enable),
      .we_in   (bank_write),
      .addr_in (bank_addr),
      .wd_in   (bank_data),
      .rd_out  (bank_word[b])
    );

    // Read routing for the next cycle
    for (genvar t = 0; t < 8; t++) begin : route
      assign read_tile_next[b][t] = grant[t] & ~pending_write[t];
    end

    assign read_cfg_next[b] = cfg_grant[b] & ~cfg_write;
  end

  assign cfg_taken = |cfg_grant;

  // READ PIPELINE, COMPARE AND FLAGS
  logic read_clk;
  logic read_active;
  logic read_pending;

  assign read_active = (read_tile_next != '0) | (read_cfg_next != 4'b0000) | (|collide);
  assign read_pending = (read_tile_q != '0) | (read_cfg_q != 4'b0000) | collision_q;

  spa_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_active | read_pending | op_valid | check_q | bist_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_tile_q <= '0;
      read_cfg_q <= 4'b0000;
      check_q <= 1'b0;
      collision_q <= 1'b0;
    end else begin
      read_tile_q <= read_tile_next;
      read_cfg_q <= read_cfg_next;
      check_q <= op_valid & ~op_write;
      collision_q <= |collide;
    end
  end

  always_ff @(posedge read_clk) begin
    check_expect_q <= expect_value;
  end

  logic [3:0] mismatch;

  for (genvar b = 0; b < 4; b++) begin : compare
    assign mismatch[b] = check_expect_q ? ~(&bank_word[b]) : (|bank_word[b]);
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      fail_q <= 4'b0000;
    end else if (bist_start) begin
      fail_q <= 4'b0000;
    end else begin
      fail_q <= fail_q | ({4{check_q}} & mismatch);
    end
  end

  assign bist_fail = fail_q;
  assign bank_collision = collision_q;

  // TILE RESPONSE REGISTERS
  for (genvar t = 0; t < 8; t++) begin : response
    logic [3:0]  source;
    logic [63:0] word_term [4];
    logic        hit;
    logic [63:0] word;
    logic        valid_q;
    logic [63:0] word_q;
    logic        response_clk;

    for (genvar b = 0; b < 4; b++) begin : term
      assign source[b] = read_tile_q[b][t];
      assign word_term[b] = {64{source[b]}} & bank_word[b];
    end

    assign hit = |source;
    assign word = word_term[0] | word_term[1] | word_term[2] | word_term[3];

    spa_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit | valid_q | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= hit;
      end
    end

    always_ff @(posedge response_clk) begin
      word_q <= word;
    end

    assign rsp_valid[t] = valid_q;
    assign rsp_data[t] = word_q;
  end

  // CONFIGURATION RESPONSE REGISTER
  logic        cfg_hit_any;
  logic [63:0] cfg_word_term [4];
  logic [63:0] cfg_word;
  logic        cfg_valid_q;
  logic [63:0] cfg_word_q;
  logic        cfg_clk;

  for (genvar b = 0; b < 4; b++) begin : cfg_term
    assign cfg_word_term[b] = {64{read_cfg_q[b]}} & bank_word[b];
  end

  assign cfg_word = cfg_word_term[0] | cfg_word_term[1] | cfg_word_term[2] | cfg_word_term[3];
  assign cfg_hit_any = (read_cfg_q != 4'b0000);

  spa_clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (cfg_hit_any | cfg_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_hit_any;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_word_q <= cfg_word;
  end

  assign cfg_rsp_valid = cfg_valid_q;
  assign cfg_rsp_data = cfg_word_q;

endmodule

// Instruction SRAM pair of one column with its staging register, write port and BIST.
module spa_instr_column #(
  parameter logic [2:0] COLUMN = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONFIGURATION BUS
  input  logic         stage_beat_valid,
  input  logic [2:0]   stage_column,
  input  logic [1:0]   stage_beat,
  input  logic [63:0]  stage_data,
  input  logic         stage_write,
  input  logic         stage_half,
  input  logic [7:0]   stage_addr,

  // FETCH
  input  logic         issue,
  input  logic [7:0]   pc,
  output logic [511:0] instr_word,

  // BIST
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [1:0]   bist_fail      // bit h for half h
);

  logic         op_valid;
  logic         op_write;
  logic [7:0]   op_addr;
  logic         write_value;
  logic         expect_value;

  logic         column_hit;
  logic         write_hit;
  logic [255:0] stage_q;
  logic [255:0] write_word;

  logic [1:0]   port_enable_q;      // chip enable per half
  logic         port_write_q;
  logic [7:0]   port_addr_q;
  logic         port_force_q;       // BIST write data in place of staging
  logic         port_value_q;
  logic         port_check_q;
  logic         port_expect_q;
  logic         compare_q;
  logic         compare_expect_q;
  logic [1:0]   fail_q;

  logic [1:0]   port_enable_next;
  logic         port_load;
  logic         port_clk;

  logic [255:0] read_word [2];
  logic [1:0]   mismatch;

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

  // STAGING REGISTER
  assign column_hit = (stage_column == COLUMN);

  for (genvar k = 0; k < 4; k++) begin : beat
    logic beat_load;
    logic beat_clk;

    assign beat_load = stage_beat_valid & column_hit & (stage_beat == 2'(k));

    spa_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stage_q[64*k +: 64] <= stage_data;
    end
  end

  // WRITE PORT
  // Writes and BIST accesses pass through one register, which takes the SRAM
  // address from the replica for that cycle. The sequencer is halted during
  // both, so they never meet an issue. BIST write data is forced at the SRAM
  // input rather than loaded into staging, because the host can fill staging
  // for its next INSTR_WRITE while BIST runs.
  assign write_hit = stage_write & column_hit;
  assign port_enable_next = op_valid ? 2'b11 : {write_hit & stage_half, write_hit & ~stage_half};
  assign port_load = op_valid | write_hit;

  spa_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_load | (port_enable_q != 2'b00) | compare_q | bist_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_enable_q <= 2'b00;
      port_write_q <= 1'b0;
      port_force_q <= 1'b0;
      port_check_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      port_enable_q <= port_enable_next;
      port_write_q <= op_valid ? op_write : write_hit;
      port_force_q <= op_valid;
      port_check_q <= op_valid & ~op_write;
      compare_q <= port_check_q;
    end
  end

  always_ff @(posedge port_clk) begin
    port_addr_q <= op_valid ? op_addr : stage_addr;
    port_value_q <= write_value;
    port_expect_q <= expect_value;
    compare_expect_q <= port_expect_q;
  end

  // SRAM PAIR
  assign write_word = port_force_q ? {256{port_value_q}} : stage_q;

  for (genvar h = 0; h < 2; h++) begin : half
    spa_sram_256x256 u_sram (
      .clk     (clk),
      .ce_in   (issue | port_enable_q[h]),
      .we_in   (port_write_q),
      .addr_in (port_enable_q[h] ? port_addr_q : pc),
      .wd_in   (write_word),
      .rd_out  (read_word[h])
    );

    // READ COMPARATOR
    assign mismatch[h] = compare_expect_q ? ~(&read_word[h]) : (|read_word[h]);
  end

  assign instr_word = {read_word[1], read_word[0]};

  // FAIL FLAGS
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      fail_q <= 2'b00;
    end else if (bist_start) begin
      fail_q <= 2'b00;
    end else begin
      fail_q <= fail_q | ({2{compare_q}} & mismatch);
    end
  end

  assign bist_fail = fail_q;

endmodule

// Schedule sequencer: strobe, arming, run count, length and program counter.
module spa_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sched_start,
  input  logic        run_arm,
  input  logic [31:0] run_count,
  input  logic        halt_arm,
  input  logic        set_length,
  input  logic [8:0]  length,
  input  logic        bist_start,
  input  logic        bist_busy,
  output logic        issue,         // to the replicas, one cycle ahead of instr_run
  output logic [7:0]  pc,
  output logic        running,
  output logic        halted
);

  localparam logic [3:0] QUIET_LIMIT = 4'd10;    // eight cycles after the last instr_run

  logic        start_q;
  logic        bist_hold_q;
  logic        run_armed_q;
  logic        halt_armed_q;
  logic [31:0] count_armed_q;
  logic        issue_q;
  logic        endless_q;
  logic [31:0] left_q;
  logic [7:0]  pc_q;
  logic [7:0]  last_q;
  logic [3:0]  quiet_q;
  logic        running_q;
  logic        halted_q;

  logic        strobe;
  logic        run_strobe;
  logic        halt_strobe;
  logic        steps_left;
  logic        issue_next;
  logic        count_step;
  logic [3:0]  quiet_next;
  logic        running_next;

  // STROBE PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= sched_start;
    end
  end

  // BIST HOLD
  // The engines' busy flags come from across the south band, so they are
  // registered here. bist_start covers the cycle before the register sees them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold_q <= 1'b0;
    end else begin
      bist_hold_q <= bist_start | bist_busy;
    end
  end

  // A strobe in the cycle of bist_start is ignored as well, because the engines
  // are not busy yet and the first BIST access would meet the first step.
  assign strobe = start_q & ~bist_start & ~bist_hold_q;
  assign run_strobe = strobe & run_armed_q;
  assign halt_strobe = strobe & halt_armed_q;

  // ARMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_armed_q <= 1'b0;
      halt_armed_q <= 1'b0;
    end else if (run_arm) begin
      run_armed_q <= 1'b1;
      halt_armed_q <= 1'b0;
    end else if (halt_arm) begin
      run_armed_q <= 1'b0;
      halt_armed_q <= 1'b1;
    end else if (strobe) begin
      run_armed_q <= 1'b0;
      halt_armed_q <= 1'b0;
    end
  end

  logic arm_clk;

  spa_clock_gate u_gate_arm (
    .clk         (clk),
    .enable      (run_arm | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (arm_clk)
  );

  always_ff @(posedge arm_clk) begin
    count_armed_q <= run_count;
  end

  // ISSUE
  assign steps_left = endless_q | (left_q != 32'd0);
  assign issue_next = run_strobe | (issue_q & steps_left & ~halt_strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue_next;
    end
  end

  // REMAINING STEPS
  assign count_step = issue_next & ~endless_q;

  logic count_clk;

  spa_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (run_strobe | count_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      endless_q <= 1'b0;
      left_q <= 32'd0;
    end else if (run_strobe) begin
      endless_q <= (count_armed_q == 32'd0);
      left_q <= count_armed_q - 32'd1;
    end else begin
      left_q <= left_q - 32'd1;
    end
  end

  // PROGRAM COUNTER AND LENGTH
  logic pc_clk;

  spa_clock_gate u_gate_pc (
    .clk         (clk),
    .enable      (issue_q | set_length | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pc_clk)
  );

  always_ff @(posedge pc_clk) begin
    if (!rst_n) begin
      pc_q <= 8'd0;
      last_q <= 8'd255;
    end else if (set_length) begin
      pc_q <= 8'd0;
      last_q <= 8'(length - 9'd1);
    end else if (pc_q == last_q) begin
      pc_q <= 8'd0;
    end else begin
      pc_q <= pc_q + 8'd1;
    end
  end

  // RUN STATE
  // quiet_q counts cycles since the last issue here. The replicas issue one
  // cycle later, so a count of 10 means eight cycles without instr_run.
  assign quiet_next = issue_next ? 4'd0 : (quiet_q == QUIET_LIMIT) ? QUIET_LIMIT : quiet_q + 4'd1;
  assign running_next = (quiet_next != QUIET_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= QUIET_LIMIT;
      running_q <= 1'b0;
      halted_q <= 1'b1;
    end else begin
      quiet_q <= quiet_next;
      running_q <= running_next;
      halted_q <= ~running_next & ~bist_start & ~bist_hold_q;
    end
  end

  assign issue = issue_q;
  assign pc = pc_q;
  assign running = running_q;
  assign halted = halted_q;

endmodule

// Scan shift bench: a different pseudo-random stream into every chain, both ends logged each cycle.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 5;
`endif
  localparam int CYCLES = `SCAN_CYCLES;

  // SHIFT CLOCKS
  // Both clocks run at the 100 MHz shift rate, in phase. +clocks=core or
  // +clocks=link stops the other clock, so that a chain that shifts shows
  // that it holds flops of the running clock only.
  logic  shift_clk = 1'b0;
  logic  core_running = 1'b1;
  logic  link_running = 1'b1;
  string clocks = "both";
  wire   core_clk;
  wire   link_clk;

  always #5 shift_clk = ~shift_clk;

  initial begin
    if ($value$plusargs("clocks=%s", clocks)) begin
      core_running = clocks != "link";
      link_running = clocks != "core";
    end
  end

  assign core_clk = shift_clk & core_running;
  assign link_clk = shift_clk & link_running;

  // PINS
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Resets stay inactive. Shift does not depend on them, because every clock
  // gate is open with scan_en high and SE selects SI at every scan flop.
`ifdef SCAN_CLUSTER
  spa_cluster u_dut (
    .core_clk             (core_clk),
    .core_rst_n           (1'b1),
    .link_clk             (link_clk),
    .link_rst_n           (1'b1),
    .sched_start          (1'b0),
    .link_in_valid        (1'b0),
    .link_in_data         (64'd0),
    .link_in_ready        (),
    .link_out_valid       (),
    .link_out_data        (),
    .link_out_ready       (1'b1),
    .spill_east_in_valid  (1'b0),
    .spill_east_in_tag    (9'd0),
    .spill_east_in_data   (64'd0),
    .spill_east_in_ready  (),
    .spill_east_out_valid (),
    .spill_east_out_tag   (),
    .spill_east_out_data  (),
    .spill_east_out_ready (1'b1),
    .spill_west_in_valid  (1'b0),
    .spill_west_in_tag    (9'd0),
    .spill_west_in_data   (64'd0),
    .spill_west_in_ready  (),
    .spill_west_out_valid (),
    .spill_west_out_tag   (),
    .spill_west_out_data  (),
    .spill_west_out_ready (1'b1),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`else
  spa_tile u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .instr_word      (512'd0),
    .instr_run       (1'b0),
    .spill_out_valid (),
    .spill_out_tag   (),
    .spill_out_data  (),
    .spill_in_valid  (1'b0),
    .spill_in_tag    (6'd0),
    .spill_in_data   (64'd0),
    .state_req_valid (),
    .state_req_write (),
    .state_req_bank  (),
    .state_req_addr  (),
    .state_req_data  (),
    .state_rsp_valid (1'b0),
    .state_rsp_data  (64'd0),
    .write_collision ()
  );
`endif

  // PATTERN
  // One xorshift32 generator per chain, each with its own seed.
  logic [31:0] generator [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // SHIFT
  // A new bit goes in after each falling edge and the outputs are logged 1 ns
  // later, so that scan_out in the log line of cycle m holds the bit that
  // entered in cycle m - L for a chain of L flops.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        generator[chain] = xorshift(generator[chain]);
        scan_in[chain] = generator[chain][16];
      end
      #1;
      $display("shift %b %b", scan_in, scan_out);
    end

    $display("scan_shift_tb done");
    $finish;
  end

endmodule

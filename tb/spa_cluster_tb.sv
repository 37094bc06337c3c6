`timescale 1ns / 1ps

module spa_cluster_tb;

  // LIMITS
  localparam int STIM_DEPTH    = 65536;
  localparam longint EXPECT_DEPTH = 65536;
  localparam longint WINDOW_CYCLES = 1024;   // workload measurement window
  localparam longint WINDOW_SETTLE = 64;    // cycles skipped after the first east spill
  localparam int MAX_ERRORS    = 20;

  // PACKET OPCODES
  localparam logic [3:0] PKT_INSTR_WRITE  = 4'd1;
  localparam logic [3:0] PKT_ENTRY_WRITE  = 4'd2;
  localparam logic [3:0] PKT_BANK_WRITE   = 4'd3;
  localparam logic [3:0] PKT_BANK_READ    = 4'd4;
  localparam logic [3:0] PKT_SET_LENGTH   = 4'd5;
  localparam logic [3:0] PKT_RUN          = 4'd6;
  localparam logic [3:0] PKT_HALT         = 4'd7;
  localparam logic [3:0] PKT_STATUS_READ  = 4'd8;
  localparam logic [3:0] PKT_STATUS_CLEAR = 4'd9;
  localparam logic [3:0] PKT_BIST_START   = 4'd10;

  // RESPONSE TYPES
  localparam logic [3:0] RSP_VECTOR    = 4'd1;
  localparam logic [3:0] RSP_BANK_DATA = 4'd2;
  localparam logic [3:0] RSP_STATUS    = 4'd3;

  // STATUS BITS
  localparam int RUNNING         = 0;
  localparam int ACCESS_PENDING  = 1;
  localparam int BIST_DONE       = 2;
  localparam int BIST_FAIL       = 3;
  localparam int VECTOR_DROP     = 7;
  localparam int NEIGHBOUR_DROP  = 8;
  localparam int CORE_RESET_SEEN = 9;
  localparam int LINK_RESET_SEEN = 10;

  // SLICE OPERATIONS AND ROUTES
  localparam logic [3:0] OP_ADD     = 4'd1;
  localparam logic [1:0] ROUTE_TILE = 2'd0;
  localparam logic [1:0] ROUTE_EAST = 2'd1;
  localparam logic [1:0] ROUTE_WEST = 2'd2;
  localparam logic [1:0] ROUTE_HOST = 2'd3;

  // BENCH MODES
  localparam int NEIGHBOUR_MANUAL = 0;
  localparam int NEIGHBOUR_RING   = 1;
  localparam int NEIGHBOUR_STREAM = 2;
  localparam int READY_HIGH       = 0;
  localparam int READY_LOW        = 1;
  localparam int READY_PATTERN    = 2;

  typedef logic [136:0] spill_event_t;   // {cycle, tag, data}

  // PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        sched_start = 1'b0;
  logic        link_in_valid = 1'b0;
  logic [63:0] link_in_data = '0;
  logic        link_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        link_out_ready = 1'b0;
  logic        spill_east_in_valid = 1'b0;
  logic [8:0]  spill_east_in_tag = '0;
  logic [63:0] spill_east_in_data = '0;
  logic        spill_east_in_ready;
  logic        spill_east_out_valid;
  logic [8:0]  spill_east_out_tag;
  logic [63:0] spill_east_out_data;
  logic        spill_east_out_ready = 1'b1;
  logic        spill_west_in_valid = 1'b0;
  logic [8:0]  spill_west_in_tag = '0;
  logic [63:0] spill_west_in_data = '0;
  logic        spill_west_in_ready;
  logic        spill_west_out_valid;
  logic [8:0]  spill_west_out_tag;
  logic [63:0] spill_west_out_data;
  logic        spill_west_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  spa_cluster dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .link_clk             (link_clk),
    .link_rst_n           (link_rst_n),
    .sched_start          (sched_start),
    .link_in_valid        (link_in_valid),
    .link_in_data         (link_in_data),
    .link_in_ready        (link_in_ready),
    .link_out_valid       (link_out_valid),
    .link_out_data        (link_out_data),
    .link_out_ready       (link_out_ready),
    .spill_east_in_valid  (spill_east_in_valid),
    .spill_east_in_tag    (spill_east_in_tag),
    .spill_east_in_data   (spill_east_in_data),
    .spill_east_in_ready  (spill_east_in_ready),
    .spill_east_out_valid (spill_east_out_valid),
    .spill_east_out_tag   (spill_east_out_tag),
    .spill_east_out_data  (spill_east_out_data),
    .spill_east_out_ready (spill_east_out_ready),
    .spill_west_in_valid  (spill_west_in_valid),
    .spill_west_in_tag    (spill_west_in_tag),
    .spill_west_in_data   (spill_west_in_data),
    .spill_west_in_ready  (spill_west_in_ready),
    .spill_west_out_valid (spill_west_out_valid),
    .spill_west_out_tag   (spill_west_out_tag),
    .spill_west_out_data  (spill_west_out_data),
    .spill_west_out_ready (spill_west_out_ready),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // CLOCKS
  real core_period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // The 0.37 ns offset keeps every link edge away from every core edge.
  localparam real LINK_HALF_NS = 0.8;

  initial begin
    #0.37;
    forever begin
      #(LINK_HALF_NS) link_clk = ~link_clk;
    end
  end

  longint core_cycle = 0;
  longint link_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;

    // The simulation ends with this time step, so the caller must not go on printing.
    forever begin
      @(core_tick);
    end
  endtask

  // WATCHDOG
  string test_name = "workload";
  real   watchdog_ns = 20000.0;

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
    $finish;
  end

  // BENCH STATE
  event        core_tick;
  event        link_tick;
  int          neighbour_mode = NEIGHBOUR_MANUAL;
  logic [8:0]  stream_east_tag = '0;
  logic [8:0]  stream_west_tag = '0;
  logic        case_mode = 1'b0;
  logic        log_spills = 1'b0;
  logic        check_in_ready_high = 1'b0;
  logic        check_in_ready_low = 1'b0;
  logic        check_spill_out_quiet = 1'b0;
  logic        check_link_in_ready_low = 1'b0;
  logic        check_link_out_quiet = 1'b0;
  logic        check_outputs_still = 1'b0;
  logic [263:0] outputs_held = '0;
  spill_event_t east_log [$];
  spill_event_t west_log [$];
  spill_event_t east_want [$];
  spill_event_t west_want [$];

  function automatic logic [263:0] output_pins();
    return {link_in_ready, link_out_valid, link_out_data,
            spill_east_in_ready, spill_east_out_valid, spill_east_out_tag, spill_east_out_data,
            spill_west_in_ready, spill_west_out_valid, spill_west_out_tag, spill_west_out_data,
            scan_out};
  endfunction

  function automatic spill_event_t spill_event(input longint cycle, input logic [8:0] tag, input logic [63:0] data);
    return {cycle[63:0], tag, data};
  endfunction

  // CORE CLOCK SIDE
  // Every input is driven and every output sampled here, at the falling edge, because Verilator
  // evaluates gated-clock flops after ungated ones within one rising edge.
  logic        window_armed = 1'b0;
  longint      first_east_cycle = -1;
  longint      window_count = 0;
  logic        window_done = 1'b0;
  realtime     window_start_ns = 0.0;
  realtime     window_end_ns = 0.0;

  always @(negedge core_clk) begin
    if (neighbour_mode == NEIGHBOUR_RING) begin
      spill_west_in_valid  <= spill_east_out_valid;
      spill_west_in_tag    <= spill_east_out_tag;
      spill_west_in_data   <= spill_east_out_data;
      spill_east_in_valid  <= spill_west_out_valid;
      spill_east_in_tag    <= spill_west_out_tag;
      spill_east_in_data   <= spill_west_out_data;
      spill_east_out_ready <= spill_west_in_ready;
      spill_west_out_ready <= spill_east_in_ready;
    end else if (neighbour_mode == NEIGHBOUR_STREAM) begin
      spill_east_in_valid <= 1'b1;
      spill_east_in_tag   <= stream_east_tag;
      spill_east_in_data  <= {32'hC0DE_0000, core_cycle[31:0]};
      spill_west_in_valid <= 1'b1;
      spill_west_in_tag   <= stream_west_tag;
      spill_west_in_data  <= {32'hD0DE_0000, core_cycle[31:0]};
    end

    if (log_spills && spill_east_out_valid) begin
      east_log.push_back(spill_event(core_cycle, spill_east_out_tag, spill_east_out_data));
    end
    if (log_spills && spill_west_out_valid) begin
      west_log.push_back(spill_event(core_cycle, spill_west_out_tag, spill_west_out_data));
    end

    if (window_armed && !window_done) begin
      if (first_east_cycle < 0 && spill_east_out_valid) begin
        first_east_cycle = core_cycle;
      end
      if (first_east_cycle >= 0 && core_cycle >= first_east_cycle + WINDOW_SETTLE) begin
        if (core_cycle == first_east_cycle + WINDOW_SETTLE) begin
          window_start_ns = $realtime;
        end
        if (spill_east_out_valid) begin
          window_count++;
        end
        if (core_cycle == first_east_cycle + WINDOW_SETTLE + WINDOW_CYCLES - 1) begin
          window_end_ns = $realtime + core_period_ns;
          window_done = 1'b1;
        end
      end
    end

    if (check_in_ready_high && !(spill_east_in_ready && spill_west_in_ready)) begin
      fail($sformatf("spill_*_in_ready low out of reset in cycle %0d", core_cycle));
    end
    if (check_in_ready_low && (spill_east_in_ready || spill_west_in_ready)) begin
      fail($sformatf("spill_*_in_ready high during core reset in cycle %0d", core_cycle));
    end
    if (check_spill_out_quiet && (spill_east_out_valid || spill_west_out_valid)) begin
      fail($sformatf("neighbour output valid while it must be quiet, cycle %0d", core_cycle));
    end
    if (check_outputs_still && output_pins() != outputs_held) begin
      fail($sformatf("output pins moved while idle, cycle %0d", core_cycle));
      outputs_held = output_pins();
    end
    -> core_tick;
  end

  // LINK CLOCK SIDE
  logic [63:0]  host_queue [$];
  logic         host_hold = 1'b0;
  logic         link_in_ready_seen = 1'b0;
  realtime      reset_pin_fell_ns = -10.0;
  longint       host_beats_sent = 0;
  int           out_ready_mode = READY_HIGH;
  logic [15:0]  out_ready_pattern = 16'b1011_0111_1101_1001;
  logic         out_ready_next = 1'b1;
  int           full_rate_remaining = 0;
  longint       beats_received = 0;
  logic         out_have_header = 1'b0;
  logic [63:0]  out_header = '0;
  logic [127:0] vector_queue [$];
  logic [127:0] bank_queue [$];
  logic [127:0] status_queue [$];
  longint       expected_count = 0;
  logic [63:0]  expected [0:EXPECT_DEPTH];

  logic trace = 1'b0;

  function automatic void take_beat(input logic [63:0] beat);
    if (trace) begin
      $display("%0.3f ns: link_out beat %0d %016h", $realtime, beats_received, beat);
    end
    if (case_mode) begin
      if (beats_received < expected_count) begin
        if (beat != expected[17'(beats_received + 1)]) begin
          fail($sformatf("link_out beat %0d is %016h, expected %016h", beats_received, beat,
                         expected[17'(beats_received + 1)]));
        end
      end else begin
        fail($sformatf("link_out beat %0d (%016h) beyond the %0d expected", beats_received, beat,
                       expected_count));
      end
    end
    beats_received++;

    if (!out_have_header) begin
      out_header = beat;
      out_have_header = 1'b1;
    end else begin
      out_have_header = 1'b0;
      case (out_header[63:60])
        RSP_VECTOR:    vector_queue.push_back({out_header, beat});
        RSP_BANK_DATA: bank_queue.push_back({out_header, beat});
        RSP_STATUS:    status_queue.push_back({out_header, beat});
        default: begin
          if (!case_mode) begin
            fail($sformatf("link_out header %016h has no known type", out_header));
          end
        end
      endcase
    end
  endfunction

  always @(negedge link_clk) begin
    // A host beat moves at the next rising edge where valid and ready are both high.
    case (out_ready_mode)
      READY_LOW:     out_ready_next = 1'b0;
      READY_PATTERN: out_ready_next = out_ready_pattern[link_cycle[3:0]];
      default:       out_ready_next = 1'b1;
    endcase
    link_out_ready <= out_ready_next;
    if (!link_rst_n) begin
      out_have_header = 1'b0;
    end
    if (check_link_out_quiet && link_out_valid) begin
      fail($sformatf("link_out_valid high during link reset, link cycle %0d", link_cycle));
    end
    // The host's link logic is reset with the cluster's, so it takes no beat
    // while link_rst_n is low. Before the first link_clk edge of a reset, the
    // output register still holds its power-up value.
    if (link_rst_n && link_out_valid && out_ready_next) begin
      take_beat(link_out_data);
      if (full_rate_remaining > 0) begin
        full_rate_remaining--;
      end
    end else if (out_ready_next && full_rate_remaining > 0) begin
      fail($sformatf("link_out idle with ready high and %0d beats waiting, link cycle %0d",
                     full_rate_remaining, link_cycle));
    end

    // Ready is registered, so the value seen now still holds at the next rising edge,
    // unless a reset pin fell before that edge and closed the port at once.
    if (link_in_valid && link_in_ready_seen
        && !(reset_pin_fell_ns > $realtime - 2.0 * LINK_HALF_NS && reset_pin_fell_ns < $realtime - LINK_HALF_NS)) begin
      if (trace) begin
        $display("%0.3f ns: link_in beat %0d %016h", $realtime, host_beats_sent, link_in_data);
      end
      if (host_queue.size() != 0) begin
        void'(host_queue.pop_front());
      end
      host_beats_sent++;
    end
    link_in_ready_seen = link_in_ready;
    if (check_link_in_ready_low && link_in_ready) begin
      fail($sformatf("link_in_ready high during reset, link cycle %0d", link_cycle));
    end
    if (host_queue.size() != 0 && !host_hold) begin
      link_in_valid <= 1'b1;
      link_in_data  <= host_queue[0];
    end else begin
      link_in_valid <= 1'b0;
    end

    if (check_outputs_still && output_pins() != outputs_held) begin
      fail($sformatf("output pins moved while idle, link cycle %0d", link_cycle));
      outputs_held = output_pins();
    end
    -> link_tick;
  end

  always @(negedge core_rst_n or negedge link_rst_n) begin
    reset_pin_fell_ns = $realtime;
  end

  // PACKETS
  function automatic logic [63:0] command(input logic [3:0] opcode);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = opcode;
    return beat;
  endfunction

  function automatic logic [63:0] instr_header(input int column, input int half, input int step);
    logic [63:0] beat;
    beat = command(PKT_INSTR_WRITE);
    beat[58:56] = 3'(column);
    beat[52] = 1'(half);
    beat[7:0] = 8'(step);
    return beat;
  endfunction

  function automatic logic [63:0] entry_header(input int tile, input int group, input int entry);
    logic [63:0] beat;
    beat = command(PKT_ENTRY_WRITE);
    beat[58:56] = 3'(tile);
    beat[53] = 1'(group);
    beat[52:48] = 5'(entry);
    return beat;
  endfunction

  function automatic logic [63:0] bank_header(input logic [3:0] opcode, input int bank, input int address);
    logic [63:0] beat;
    beat = command(opcode);
    beat[57:56] = 2'(bank);
    beat[7:0] = 8'(address);
    return beat;
  endfunction

  function automatic logic [63:0] length_header(input int length);
    logic [63:0] beat;
    beat = command(PKT_SET_LENGTH);
    beat[8:0] = 9'(length);
    return beat;
  endfunction

  function automatic logic [63:0] run_header(input int steps);
    logic [63:0] beat;
    beat = command(PKT_RUN);
    beat[31:0] = 32'(steps);
    return beat;
  endfunction

  function automatic logic [63:0] vector_header(input int source, input logic [1:0] route, input int tile,
                                                input int group, input int entry);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = RSP_VECTOR;
    beat[58:56] = 3'(source);
    beat[10:0] = {route, 3'(tile), 1'(group), 5'(entry)};
    return beat;
  endfunction

  // INSTRUCTION WORDS
  logic [511:0] program_words [0:7][0:255];

  // Slices 8 to 15 start above the tile field (bits 271:240), at bit 272.
  function automatic int slice_offset(input int slice);
    return (slice < 8) ? 30 * slice : 30 * slice + 32;
  endfunction

  function automatic logic [29:0] slice_field(input logic [3:0] op, input int dst, input int src_a,
                                              input int src_b, input int cmode);
    logic [29:0] field;
    field = '0;
    field[3:0] = op;
    field[8:4] = 5'(dst);
    field[13:9] = 5'(src_a);
    field[18:14] = 5'(src_b);
    field[20:19] = 2'(cmode);
    return field;
  endfunction

  function automatic logic [31:0] spill_field(input logic [1:0] route, input int tile, input int group_to,
                                              input int entry_to, input int group_from, input int entry_from);
    logic [31:0] field;
    field = '0;
    field[0] = 1'b1;
    field[2:1] = route;
    field[5:3] = 3'(tile);
    field[6] = 1'(group_to);
    field[11:7] = 5'(entry_to);
    field[25] = 1'(group_from);
    field[30:26] = 5'(entry_from);
    return field;
  endfunction

  function automatic logic [31:0] state_field(input int write, input int bank, input int addr_slice,
                                              input int addr_entry, input int group, input int entry);
    logic [31:0] field;
    field = '0;
    field[12] = 1'b1;
    field[13] = 1'(write);
    field[15:14] = 2'(bank);
    field[19:16] = 4'(addr_slice);
    field[24:20] = 5'(addr_entry);
    field[25] = 1'(group);
    field[30:26] = 5'(entry);
    return field;
  endfunction

  task automatic clear_program();
    for (int column = 0; column < 8; column++) begin
      for (int step = 0; step < 256; step++) begin
        program_words[column][step] = '0;
      end
    end
  endtask

  task automatic set_slice(input int column, input int step, input int slice, input logic [29:0] field);
    program_words[column][step][slice_offset(slice) +: 30] = field;
  endtask

  task automatic set_tile(input int column, input int step, input logic [31:0] field);
    program_words[column][step][240 +: 32] = field;
  endtask

  // 64-bit add in one group, with the carry chained up from its bottom slice
  task automatic set_group_add(input int column, input int step, input int group, input int dst,
                               input int src_a, input int src_b);
    for (int k = 0; k < 8; k++) begin
      set_slice(column, step, 8 * group + k, slice_field(OP_ADD, dst, src_a, src_b, (k == 0) ? 0 : 2));
    end
  endtask

  // HOST ACTIONS
  task automatic send(input logic [63:0] beat);
    host_queue.push_back(beat);
  endtask

  task automatic wait_host_idle();
    int ticks;
    ticks = 0;
    while (host_queue.size() != 0) begin
      @(link_tick);
      ticks++;
      if (ticks == 5000) begin
        fail($sformatf("link_in stalled with %0d beats waiting", host_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic read_status(output logic [63:0] status);
    int ticks;
    send(command(PKT_STATUS_READ));
    ticks = 0;
    while (status_queue.size() == 0) begin
      @(core_tick);
      ticks++;
      if (ticks == 2000) begin
        fail("no STATUS response");
        finish_run();
      end
    end
    status = status_queue.pop_front()[63:0];
  endtask

  task automatic fence();
    logic [63:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      read_status(status);
      if (!status[ACCESS_PENDING]) begin
        return;
      end
      wait_core(20);
    end
    fail("access_pending stays high");
    finish_run();
  endtask

  function automatic logic [10:0] flag(input int position);
    return 11'(1) << position;
  endfunction

  // Compares the sticky bits 10:4 only.
  task automatic check_flags(input string where, input logic [63:0] status, input logic [10:0] flags);
    if (status[10:4] != flags[10:4]) begin
      fail($sformatf("%s: status flags %07b, expected %07b (status %016h)", where, status[10:4], flags[10:4],
                     status));
    end
  endtask

  task automatic clear_status();
    logic [63:0] status;
    send(command(PKT_STATUS_CLEAR));
    read_status(status);
    if (status != '0) begin
      fail($sformatf("status %016h after STATUS_CLEAR while halted", status));
    end
  endtask

  task automatic write_entry(input int tile, input int group, input int entry, input logic [63:0] data);
    send(entry_header(tile, group, entry));
    send(data);
  endtask

  task automatic write_bank(input int bank, input int address, input logic [63:0] data);
    send(bank_header(PKT_BANK_WRITE, bank, address));
    send(data);
  endtask

  task automatic read_bank(input int bank, input int address, output logic [63:0] data);
    logic [127:0] packet;
    int ticks;
    send(bank_header(PKT_BANK_READ, bank, address));
    ticks = 0;
    while (bank_queue.size() == 0) begin
      @(core_tick);
      ticks++;
      if (ticks == 2000) begin
        fail("no BANK_DATA response");
        finish_run();
      end
    end
    packet = bank_queue.pop_front();
    if (packet[127:64] != {4'(RSP_BANK_DATA), 2'b0, 2'(bank), 48'b0, 8'(address)}) begin
      fail($sformatf("BANK_DATA header %016h for bank %0d address %0d", packet[127:64], bank, address));
    end
    data = packet[63:0];
  endtask

  task automatic load_program(input int length);
    for (int column = 0; column < 8; column++) begin
      for (int step = 0; step < length; step++) begin
        for (int half = 0; half < 2; half++) begin
          send(instr_header(column, half, step));
          for (int k = 0; k < 4; k++) begin
            send(program_words[column][step][256 * half + 64 * k +: 64]);
          end
        end
      end
    end
    send(length_header(length));
    fence();
  endtask

  task automatic strobe(output longint cycle);
    @(core_tick);
    sched_start <= 1'b1;
    cycle = core_cycle;
    @(core_tick);
    sched_start <= 1'b0;
  endtask

  // RUN and HALT are checked as decoded through a STATUS round trip before the strobe.
  task automatic run_steps(input int steps, output longint cycle);
    logic [63:0] status;
    send(run_header(steps));
    read_status(status);
    strobe(cycle);
  endtask

  task automatic halt_schedule(output longint cycle);
    logic [63:0] status;
    send(command(PKT_HALT));
    read_status(status);
    strobe(cycle);
  endtask

  task automatic wait_halted();
    logic [63:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      read_status(status);
      if (!status[RUNNING]) begin
        return;
      end
      wait_core(10);
    end
    fail("running stays high");
    finish_run();
  endtask

  task automatic wait_vectors(input int count);
    int ticks;
    ticks = 0;
    while (vector_queue.size() < count) begin
      @(core_tick);
      ticks++;
      if (ticks == 2000) begin
        fail($sformatf("%0d of %0d vectors arrived", vector_queue.size(), count));
        return;
      end
    end
  endtask

  task automatic check_vector(input string where, input logic [63:0] header, input logic [63:0] data);
    logic [127:0] packet;
    if (vector_queue.size() == 0) begin
      fail($sformatf("%s: vector missing", where));
      return;
    end
    packet = vector_queue.pop_front();
    if (packet != {header, data}) begin
      fail($sformatf("%s: vector %016h %016h, expected %016h %016h", where, packet[127:64], packet[63:0],
                     header, data));
    end
  endtask

  // NEIGHBOUR LOGS
  task automatic clear_spill_logs();
    east_log.delete();
    west_log.delete();
    east_want.delete();
    west_want.delete();
  endtask

  function automatic void compare_side(input string where, input string side, input spill_event_t got [$],
                                       input spill_event_t want [$]);
    int count;
    count = (got.size() > want.size()) ? got.size() : want.size();
    for (int i = 0; i < count; i++) begin
      if (i >= got.size()) begin
        fail($sformatf("%s: %s spill %0d missing, expected cycle %0d tag %03h data %016h", where, side, i,
                       want[i][136:73], want[i][72:64], want[i][63:0]));
        return;
      end
      if (i >= want.size()) begin
        fail($sformatf("%s: extra %s spill in cycle %0d tag %03h data %016h", where, side, got[i][136:73],
                       got[i][72:64], got[i][63:0]));
        return;
      end
      if (got[i] != want[i]) begin
        fail($sformatf("%s: %s spill %0d in cycle %0d tag %03h data %016h, expected cycle %0d tag %03h data %016h",
                       where, side, i, got[i][136:73], got[i][72:64], got[i][63:0], want[i][136:73],
                       want[i][72:64], want[i][63:0]));
        return;
      end
    end
  endfunction

  task automatic compare_spills(input string where);
    compare_side(where, "east", east_log, east_want);
    compare_side(where, "west", west_log, west_want);
  endtask

  // BRING-UP
  task automatic bring_up();
    int ticks;
    check_in_ready_high = 1'b0;
    core_rst_n <= 1'b0;
    link_rst_n <= 1'b0;
    wait_core(12);
    core_rst_n <= 1'b1;
    @(link_tick);
    link_rst_n <= 1'b1;
    ticks = 0;
    while (!link_in_ready) begin
      @(link_tick);
      ticks++;
      if (ticks == 200) begin
        fail("link_in_ready stays low after reset");
        finish_run();
      end
    end
    ticks = 0;
    while (!(spill_east_in_ready && spill_west_in_ready)) begin
      @(core_tick);
      ticks++;
      if (ticks == 50) begin
        fail("spill_*_in_ready stays low after reset");
        finish_run();
      end
    end
    @(core_tick);
    check_in_ready_high = 1'b1;
  endtask

  // CASE PLAYER
  logic [71:0] stim [0:STIM_DEPTH-1];

  // A missing file leaves the all-ones first words in place, which no case can hold.
  task automatic read_case_files(input string name);
    string stim_path;
    string expect_path;
    stim_path = {"tests/cases/", name, ".stim.hex"};
    expect_path = {"tests/cases/", name, ".expect.hex"};
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (longint i = 0; i <= EXPECT_DEPTH; i++) begin
      expected[i] = '0;
    end
    stim[0] = '1;
    expected[0] = '1;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);
    if (stim[0] == '1) begin
      fail({"cannot read ", stim_path});
      finish_run();
    end
    if (expected[0] == '1) begin
      fail({"cannot read ", expect_path});
      finish_run();
    end
    if (expected[0] > EXPECT_DEPTH) begin
      fail($sformatf("%s expects %0d beats, more than the bench holds", expect_path, expected[0]));
      finish_run();
    end
    expected_count = longint'(expected[0]);
  endtask

  task automatic wait_beats(input longint count, input string where);
    int ticks;
    ticks = 0;
    while (beats_received < count) begin
      @(core_tick);
      ticks++;
      if (ticks == 8000) begin
        fail($sformatf("%s: %0d of %0d link_out beats arrived", where, beats_received, count));
        return;
      end
    end
  endtask

  // Rebuilds the loaded schedule from the stimulus, so that the figure counts its real slice operations.
  longint schedule_fields = 0;
  longint schedule_ops = 0;

  task automatic analyse_schedule();
    logic [63:0] beat;
    int length;
    int remaining;
    int column;
    int half;
    int step;
    int east_spills;
    logic [3:0] kind;
    logic [29:0] field;
    logic [31:0] tile_bits;
    clear_program();
    length = 256;
    remaining = 0;
    kind = '0;
    column = 0;
    half = 0;
    step = 0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][71:64] == 8'h03 || stim[i][71:64] == 8'h00) begin
        break;
      end
      if (stim[i][71:64] == 8'h01) begin
        beat = stim[i][63:0];
        if (remaining > 0) begin
          if (kind == PKT_INSTR_WRITE) begin
            program_words[column][step][256 * half + 64 * (4 - remaining) +: 64] = beat;
          end
          remaining--;
        end else begin
          kind = beat[63:60];
          case (beat[63:60])
            PKT_INSTR_WRITE: begin
              column = int'(beat[58:56]);
              half = int'(beat[52]);
              step = int'(beat[7:0]);
              remaining = 4;
            end
            PKT_ENTRY_WRITE, PKT_BANK_WRITE: remaining = 1;
            PKT_SET_LENGTH: length = int'(beat[8:0]);
            default: ;
          endcase
        end
      end
    end
    if (length < 1 || length > 256) begin
      fail($sformatf("workload sets schedule length %0d", length));
      length = 256;
    end

    schedule_fields = 128 * length;
    schedule_ops = 0;
    for (int p = 0; p < length; p++) begin
      east_spills = 0;
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 16; s++) begin
          field = program_words[c][p][slice_offset(s) +: 30];
          if (field[3:0] >= 4'd1 && field[3:0] <= 4'd11) begin
            schedule_ops++;
          end
        end
        tile_bits = program_words[c][p][240 +: 32];
        if (tile_bits[0] && tile_bits[2:1] == ROUTE_EAST) begin
          east_spills++;
        end
      end
      if (east_spills != 1) begin
        fail($sformatf("workload step %0d spills east %0d times, the measurement needs exactly one", p,
                       east_spills));
      end
    end
    $display("workload schedule: %0d steps, %0d of %0d slice fields busy", length, schedule_ops,
             schedule_fields);
  endtask

  task automatic report_throughput();
    longint numerator;
    longint denominator;
    real    figure;
    int     ticks;
    ticks = 0;
    while (!window_done) begin
      @(core_tick);
      ticks++;
      if (ticks == 5000) begin
        fail("the workload never filled its measurement window");
        return;
      end
    end
    numerator = 128 * window_count * schedule_ops;
    denominator = WINDOW_CYCLES * schedule_fields;
    figure = real'(numerator) / real'(denominator);
    $display("workload window: cycles %0d to %0d, east spills in %0d of %0d cycles",
             first_east_cycle + WINDOW_SETTLE, first_east_cycle + WINDOW_SETTLE + WINDOW_CYCLES - 1,
             window_count, WINDOW_CYCLES);
    $display("FIGURE steady_start_ns %0.3f", window_start_ns);
    $display("FIGURE steady_end_ns %0.3f", window_end_ns);
    if (numerator % denominator == 0) begin
      $display("FIGURE slice_ops_per_cycle %0d", numerator / denominator);
    end else begin
      $display("FIGURE slice_ops_per_cycle %0.3f", figure);
    end
  endtask

  task automatic play_case(input string name);
    logic [7:0]  code;
    logic [63:0] argument;
    longint      start;
    int          index;
    read_case_files(name);
    case_mode = 1'b1;
    neighbour_mode = NEIGHBOUR_RING;
    if (name == "workload") begin
      analyse_schedule();
      window_armed = 1'b1;
    end
    bring_up();

    index = 0;
    forever begin
      if (index == STIM_DEPTH) begin
        fail("stimulus has no end command");
        break;
      end
      code = stim[index][71:64];
      argument = stim[index][63:0];
      index++;
      if (code == 8'h00) begin
        break;
      end
      case (code)
        8'h01: begin
          send(argument);
          if (stim[index][71:64] != 8'h01) begin
            wait_host_idle();
          end
        end
        8'h02: wait_core(int'(argument));
        8'h03: strobe(start);
        8'h04: wait_beats(longint'(argument), $sformatf("drain at line %0d", index));
        default: fail($sformatf("unknown stimulus command %02h at line %0d", code, index));
      endcase
    end

    wait_beats(expected_count, "end of case");
    wait_core(150);
    if (beats_received != expected_count) begin
      fail($sformatf("%0d link_out beats, expected %0d", beats_received, expected_count));
    end
    if (name == "workload") begin
      report_throughput();
    end
  endtask

  // LATENCY AT THE NEIGHBOUR PINS
  task automatic test_latency();
    logic [63:0] status;
    longint start;
    longint halt;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] u;
    logic [63:0] v;
    a = 64'h0A0A_1111_2222_3333;
    b = 64'h0B0B_4444_5555_6666;
    c = 64'h0C0C_7777_8888_9999;
    d = 64'h0D0D_AAAA_BBBB_CCCC;
    u = 64'h5555_0000_0000_1234;
    v = 64'hEEEE_FFFF_0123_4567;
    bring_up();
    clear_status();
    log_spills = 1'b1;

    // tile to east out, tile to tile, neighbour in to west out
    clear_program();
    set_tile(0, 0, spill_field(ROUTE_EAST, 6, 1, 7, 0, 2));
    set_tile(1, 0, spill_field(ROUTE_TILE, 0, 0, 2, 0, 3));
    set_tile(2, 0, spill_field(ROUTE_WEST, 5, 0, 9, 0, 4));
    write_entry(0, 0, 2, a);
    write_entry(1, 0, 3, b);
    write_entry(2, 0, 4, d);
    load_program(1);
    clear_spill_logs();
    run_steps(12, start);
    while (core_cycle != start + 9) begin
      @(core_tick);
    end
    spill_east_in_valid <= 1'b1;
    spill_east_in_tag <= {3'd2, 1'b0, 5'd4};
    spill_east_in_data <= c;
    @(core_tick);
    spill_east_in_valid <= 1'b0;
    for (int k = 0; k < 12; k++) begin
      east_want.push_back(spill_event(start + 7 + longint'(k), {3'd6, 1'b1, 5'd7}, (k < 3) ? a : b));
      west_want.push_back(spill_event(start + 7 + longint'(k), {3'd5, 1'b0, 5'd9}, (k < 6) ? d : c));
    end
    wait_core(40);
    compare_spills("strobe to east out, tile to tile, neighbour in to west out");
    read_status(status);
    check_flags("latency", status, '0);

    // bank write then reads at the east pins, west neighbour in to west out
    clear_program();
    set_tile(0, 0, state_field(1, 0, 0, 10, 0, 11));
    for (int p = 0; p < 16; p++) begin
      set_tile(1, p, spill_field(ROUTE_EAST, 3, 0, 1, 0, 5) | ((p > 0) ? state_field(0, 0, 3, 10, 0, 5) : '0));
      set_tile(2, p, spill_field(ROUTE_WEST, 4, 1, 8, 1, 6));
    end
    write_entry(0, 0, 10, 64'h5A);
    write_entry(0, 0, 11, v);
    write_entry(1, 0, 10, 64'h5A00_0000);
    write_entry(1, 0, 5, u);
    write_entry(2, 1, 6, d);
    write_bank(0, 'h5A, 64'h1BAD_1BAD_1BAD_1BAD);
    load_program(16);
    clear_spill_logs();
    run_steps(16, start);
    while (core_cycle != start + 12) begin
      @(core_tick);
    end
    spill_west_in_valid <= 1'b1;
    spill_west_in_tag <= {3'd2, 1'b1, 5'd6};
    spill_west_in_data <= c;
    @(core_tick);
    spill_west_in_valid <= 1'b0;
    for (int k = 0; k < 16; k++) begin
      east_want.push_back(spill_event(start + 7 + longint'(k), {3'd3, 1'b0, 5'd1}, (k < 6) ? u : v));
      west_want.push_back(spill_event(start + 7 + longint'(k), {3'd4, 1'b1, 5'd8}, (k < 9) ? d : c));
    end
    wait_core(40);
    compare_spills("bank write then reads, west neighbour in");
    read_status(status);
    check_flags("bank latency", status, '0);

    // halt timing and a single step
    clear_program();
    set_tile(0, 0, spill_field(ROUTE_EAST, 6, 1, 7, 0, 2));
    write_entry(0, 0, 2, a);
    load_program(1);
    clear_spill_logs();
    run_steps(0, start);
    wait_core(20);
    halt_schedule(halt);
    wait_halted();
    for (longint cycle = start + 7; cycle <= halt + 6; cycle++) begin
      east_want.push_back(spill_event(cycle, {3'd6, 1'b1, 5'd7}, a));
    end
    run_steps(1, start);
    east_want.push_back(spill_event(start + 7, {3'd6, 1'b1, 5'd7}, a));
    wait_core(30);
    compare_spills("run until halt, then one step");
    read_status(status);
    check_flags("halt timing", status, '0);
  endtask

  // NEIGHBOUR READY AND DROPS
  logic [15:0] east_ready_pattern = 16'b1100_1011_0111_0010;
  logic [15:0] west_ready_pattern = 16'b0110_1101_1001_1110;
  logic        neighbour_ready_toggle = 1'b0;

  always @(negedge core_clk) begin
    if (neighbour_ready_toggle) begin
      spill_east_out_ready <= east_ready_pattern[core_cycle[3:0]];
      spill_west_out_ready <= west_ready_pattern[core_cycle[3:0]];
    end
  end

  task automatic test_neighbour();
    logic [63:0] status;
    longint start;
    logic [63:0] a;
    logic [63:0] b;
    a = 64'h1234_5678_9ABC_DEF0;
    b = 64'hFEDC_BA98_7654_3210;
    bring_up();
    clear_status();
    log_spills = 1'b1;
    clear_program();
    set_tile(0, 0, spill_field(ROUTE_EAST, 1, 0, 3, 0, 2));
    set_tile(1, 0, spill_field(ROUTE_WEST, 2, 1, 4, 0, 3));
    write_entry(0, 0, 2, a);
    write_entry(1, 0, 3, b);
    load_program(1);

    // east neighbour not ready
    clear_spill_logs();
    @(core_tick);
    spill_east_out_ready <= 1'b0;
    run_steps(8, start);
    for (int k = 0; k < 8; k++) begin
      west_want.push_back(spill_event(start + 7 + longint'(k), {3'd2, 1'b1, 5'd4}, b));
    end
    wait_core(30);
    compare_spills("east ready low");
    read_status(status);
    check_flags("east ready low", status, flag(NEIGHBOUR_DROP));
    clear_status();

    // both readies toggling
    clear_spill_logs();
    @(core_tick);
    neighbour_ready_toggle = 1'b1;
    run_steps(16, start);
    wait_core(30);
    neighbour_ready_toggle = 1'b0;
    for (longint cycle = start + 7; cycle < start + 7 + 16; cycle++) begin
      if (east_ready_pattern[4'(cycle - 1)]) begin
        east_want.push_back(spill_event(cycle, {3'd1, 1'b0, 5'd3}, a));
      end
      if (west_ready_pattern[4'(cycle - 1)]) begin
        west_want.push_back(spill_event(cycle, {3'd2, 1'b1, 5'd4}, b));
      end
    end
    compare_spills("readies toggling");
    read_status(status);
    check_flags("readies toggling", status, flag(NEIGHBOUR_DROP));
    clear_status();

    // both ready, no drop
    clear_spill_logs();
    @(core_tick);
    spill_east_out_ready <= 1'b1;
    spill_west_out_ready <= 1'b1;
    run_steps(4, start);
    for (int k = 0; k < 4; k++) begin
      east_want.push_back(spill_event(start + 7 + longint'(k), {3'd1, 1'b0, 5'd3}, a));
      west_want.push_back(spill_event(start + 7 + longint'(k), {3'd2, 1'b1, 5'd4}, b));
    end
    wait_core(30);
    compare_spills("both ready");
    read_status(status);
    check_flags("both ready", status, '0);
  endtask

  // OUTPUT RATE AND OVERFLOW
  task automatic test_output();
    logic [63:0] status;
    logic [63:0] header;
    logic [63:0] counter;
    longint start;
    counter = 64'h0123_4567_89AB_CDF8;
    header = vector_header(0, ROUTE_HOST, 5, 1, 9);
    bring_up();
    clear_status();
    clear_program();
    set_group_add(0, 0, 0, 1, 1, 2);
    set_tile(0, 0, spill_field(ROUTE_HOST, 5, 1, 9, 0, 1));
    write_entry(0, 0, 1, counter);
    write_entry(0, 0, 2, 64'd1);
    load_program(1);

    // eight vectors held back, then drained with ready toggling
    send(run_header(8));
    read_status(status);
    out_ready_mode = READY_LOW;
    strobe(start);
    wait_core(80);
    full_rate_remaining = 16;
    out_ready_mode = READY_PATTERN;
    wait_vectors(8);
    out_ready_mode = READY_HIGH;
    if (full_rate_remaining != 0) begin
      fail($sformatf("%0d beats left after the drain", full_rate_remaining));
      full_rate_remaining = 0;
    end
    for (int k = 0; k < 8; k++) begin
      check_vector($sformatf("held vector %0d", k), header, counter + 64'(k));
    end
    read_status(status);
    check_flags("eight held vectors", status, '0);

    // twelve vectors against a full FIFO
    send(run_header(12));
    read_status(status);
    out_ready_mode = READY_LOW;
    strobe(start);
    wait_core(80);
    out_ready_mode = READY_HIGH;
    wait_core(200);
    if (vector_queue.size() != 8) begin
      fail($sformatf("%0d vectors left a full FIFO, expected the 8 it holds", vector_queue.size()));
    end
    for (int k = 0; k < 8; k++) begin
      check_vector($sformatf("overflow vector %0d", k), header, counter + 64'(8 + k));
    end
    vector_queue.delete();
    read_status(status);
    check_flags("overflow", status, flag(VECTOR_DROP));
    clear_status();
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    logic [63:0] status;
    logic [63:0] data;
    longint start;
    longint sent_before;
    logic [63:0] x;
    logic [63:0] z3;
    logic [63:0] z4;
    logic [63:0] vector_data;
    int ticks;
    x = 64'h7E57_0001_FACE_0001;
    z3 = 64'h5A5A_3333_5A5A_3333;
    z4 = 64'h5A5A_4444_5A5A_4444;
    vector_data = 64'h2222_0000_2222_0000;
    bring_up();
    clear_status();

    // traffic schedule
    clear_program();
    for (int p = 0; p < 4; p++) begin
      set_tile(0, p, spill_field(ROUTE_EAST, 1, 0, 6, 0, 1));
      set_tile(1, p, spill_field(ROUTE_WEST, 2, 1, 6, 0, 1));
      set_group_add(3, p, 0, 1, 1, 2);
      set_group_add(3, p, 1, 1, 1, 2);
    end
    set_tile(2, 0, spill_field(ROUTE_HOST, 0, 0, 0, 0, 1));
    write_entry(0, 0, 1, 64'h1111_0000_1111_0000);
    write_entry(1, 0, 1, 64'h1111_1111_1111_1111);
    write_entry(2, 0, 1, vector_data);
    write_entry(3, 0, 2, 64'd3);
    write_entry(3, 1, 2, 64'd5);
    write_entry(5, 1, 3, z3);
    write_entry(5, 1, 4, z4);
    load_program(4);
    stream_east_tag = {3'd4, 1'b0, 5'd3};
    stream_west_tag = {3'd6, 1'b1, 5'd3};
    neighbour_mode = NEIGHBOUR_STREAM;
    run_steps(0, start);
    wait_core(40);

    // packet cut after two of four data beats, the rest posing as STATUS_READ headers
    send(instr_header(7, 1, 200));
    send(command(PKT_STATUS_READ));
    send(command(PKT_STATUS_READ));
    wait_host_idle();
    host_hold = 1'b1;
    send(command(PKT_STATUS_READ));
    send(command(PKT_STATUS_READ));
    write_bank(1, 'h33, 64'hB0B0_1111_2222_3333);

    @(core_tick);
    core_rst_n <= 1'b0;
    neighbour_mode = NEIGHBOUR_MANUAL;
    spill_east_in_valid <= 1'b0;
    spill_west_in_valid <= 1'b0;
    check_in_ready_high = 1'b0;
    wait_core(2);
    check_in_ready_low = 1'b1;
    wait_core(2);
    check_spill_out_quiet = 1'b1;

    // The link side learns of the reset through a synchronizer, so its ready is judged a little later.
    repeat (2) @(link_tick);
    check_link_in_ready_low = 1'b1;
    sent_before = host_beats_sent;
    host_hold = 1'b0;

    // inputs while not ready must be ignored
    for (int k = 0; k < 20; k++) begin
      spill_east_in_valid <= 1'b1;
      spill_east_in_tag <= {3'd5, 1'b1, 5'd4};
      spill_east_in_data <= {32'hBAD0_0000, core_cycle[31:0]};
      @(core_tick);
    end
    core_rst_n <= 1'b1;
    check_in_ready_low = 1'b0;
    check_link_in_ready_low = 1'b0;
    if (host_beats_sent != sent_before) begin
      fail($sformatf("%0d link beats accepted during core reset", host_beats_sent - sent_before));
    end

    // first spill in the first ready cycle
    ticks = 0;
    while (!spill_west_in_ready) begin
      spill_east_in_valid <= 1'b1;
      spill_east_in_tag <= {3'd5, 1'b1, 5'd4};
      spill_east_in_data <= {32'hBAD1_0000, core_cycle[31:0]};
      @(core_tick);
      ticks++;
      if (ticks == 100) begin
        fail("spill_west_in_ready stays low after core reset");
        finish_run();
      end
    end
    if (!spill_east_in_ready) begin
      fail("spill_east_in_ready rises later than spill_west_in_ready");
    end
    spill_east_in_valid <= 1'b0;
    spill_west_in_valid <= 1'b1;
    spill_west_in_tag <= {3'd5, 1'b1, 5'd3};
    spill_west_in_data <= x;
    @(core_tick);
    spill_west_in_valid <= 1'b0;
    check_in_ready_high = 1'b1;

    // link side comes back and takes the host's queue at once
    ticks = 0;
    while (!link_in_ready) begin
      @(link_tick);
      ticks++;
      if (ticks == 200) begin
        fail("link_in_ready stays low after core reset");
        finish_run();
      end
    end

    // pre-reset vectors must be whole and correct
    while (vector_queue.size() != 0) begin
      check_vector("vector before reset", vector_header(2, ROUTE_HOST, 0, 0, 0), vector_data);
    end
    read_bank(1, 'h33, data);
    if (data != 64'hB0B0_1111_2222_3333) begin
      fail($sformatf("bank 1 address 33 reads %016h after the write that followed reset", data));
    end
    read_status(status);
    if (status != 64'(flag(CORE_RESET_SEEN))) begin
      fail($sformatf("status %016h after core reset, expected only core_reset_seen", status));
    end
    wait_core(200);
    if (status_queue.size() != 0 || bank_queue.size() != 0) begin
      fail("the rest of the cut packet was decoded as packets");
    end
    if (vector_queue.size() != 0) begin
      fail("vectors after core reset without a run");
    end
    check_spill_out_quiet = 1'b0;

    // entries written in the first ready cycle and offered during reset
    clear_program();
    set_tile(5, 0, spill_field(ROUTE_HOST, 5, 1, 3, 1, 3));
    set_tile(5, 1, spill_field(ROUTE_HOST, 5, 1, 4, 1, 4));
    load_program(2);
    run_steps(2, start);
    wait_vectors(2);
    check_vector("spill accepted in the first ready cycle", vector_header(5, ROUTE_HOST, 5, 1, 3), x);
    check_vector("spills offered during reset", vector_header(5, ROUTE_HOST, 5, 1, 4), z4);
    read_status(status);
    check_flags("after core reset", status, flag(CORE_RESET_SEEN));

    // reset while halted, then one step from pc 0 with the state files kept
    send(command(PKT_STATUS_CLEAR));
    wait_host_idle();
    wait_core(20);
    @(core_tick);
    core_rst_n <= 1'b0;
    check_in_ready_high = 1'b0;
    wait_core(8);
    core_rst_n <= 1'b1;
    wait_core(8);
    check_in_ready_high = 1'b1;
    wait_link_ready("after a core reset while halted");
    read_status(status);
    if (status != 64'(flag(CORE_RESET_SEEN))) begin
      fail($sformatf("status %016h after a core reset while halted", status));
    end
    run_steps(1, start);
    wait_vectors(1);
    check_vector("step 0 after a core reset while halted", vector_header(5, ROUTE_HOST, 5, 1, 3), x);
    core_reset_sweep();
  endtask

  // CORE RESETS AGAINST THE OUTPUT STREAM
  // Tiles 2 and 3 count up by one every step and send their count to the host in
  // alternate steps, one vector a step, which keeps the output FIFO full. The vector
  // tag names the step and the data carries the tile and the count, so a data beat
  // behind the wrong header, a packet cut or sent twice, or one decoded from the
  // wrong beat is seen. The reset moves by one core cycle per round, 1.25 ns
  // against the 1.6 ns of link_clk, so the rounds cover its phases.
  localparam int SWEEP_RESETS = 12;
  localparam int SWEEP_STEPS  = 8;

  function automatic logic [63:0] stream_header(input int step);
    return vector_header(2 + step % 2, ROUTE_HOST, 0, 0, step);
  endfunction

  task automatic check_stream(input int round, input logic [55:0] base);
    logic [127:0] packet;
    logic [55:0]  count;
    logic [55:0]  last;
    int           step;
    int           packets;
    packets = 0;
    last = base;
    while (vector_queue.size() != 0) begin
      packet = vector_queue.pop_front();
      step = int'(packet[68:64]);
      count = packet[55:0];
      if (packet[127:64] != stream_header(step % SWEEP_STEPS) || packet[63:56] != (8'hA0 | 8'(2 + step % 2))
          || count[2:0] != 3'(step)) begin
        fail($sformatf("round %0d: vector %016h %016h does not match its header", round, packet[127:64],
                       packet[63:0]));
      end else if (packets == 0 && count != base) begin
        fail($sformatf("round %0d: first vector carries count %0h, expected %0h", round, count, base));
      end else if (packets > 0 && (count <= last || count > last + 6)) begin
        fail($sformatf("round %0d: count %0h follows %0h", round, count, last));
      end
      last = count;
      packets++;
    end
    if (packets < 6) begin
      fail($sformatf("round %0d: %0d vectors before the reset", round, packets));
    end
  endtask

  task automatic core_reset_sweep();
    logic [63:0] status;
    logic [55:0] base;
    longint start;
    longint sent_before;
    clear_program();
    for (int p = 0; p < SWEEP_STEPS; p++) begin
      set_group_add(2, p, 0, 1, 1, 2);
      set_group_add(3, p, 0, 1, 1, 2);
      set_tile(2 + p % 2, p, spill_field(ROUTE_HOST, 0, 0, p, 0, 1));
    end
    write_entry(2, 0, 2, 64'd1);
    write_entry(3, 0, 2, 64'd1);
    load_program(SWEEP_STEPS);

    for (int round = 0; round < SWEEP_RESETS; round++) begin
      base = 56'(64 * round + 64);
      write_entry(2, 0, 1, {8'hA2, base});
      write_entry(3, 0, 1, {8'hA3, base});
      send(length_header(SWEEP_STEPS));
      send(run_header(0));
      read_status(status);
      if (round > 0) begin
        check_flags($sformatf("round %0d", round), status, flag(CORE_RESET_SEEN));
        if (status[RUNNING] || status[23:16] != 8'd0) begin
          fail($sformatf("round %0d: status %016h, expected halted at pc 0", round, status));
        end
      end
      strobe(start);

      // host traffic across the reset: ENTRY_WRITE packets whose data beat reads as STATUS_READ
      wait_core(14);
      for (int k = 0; k < 12; k++) begin
        write_entry(7, 1, 12, command(PKT_STATUS_READ));
      end
      wait_core(6 + round);

      core_rst_n <= 1'b0;
      check_in_ready_high = 1'b0;
      repeat (2) @(link_tick);
      check_link_in_ready_low = 1'b1;
      sent_before = host_beats_sent;
      wait_core(6);
      core_rst_n <= 1'b1;
      check_link_in_ready_low = 1'b0;
      if (host_beats_sent != sent_before) begin
        fail($sformatf("round %0d: link beats accepted during core reset", round));
      end
      wait_link_ready($sformatf("after core reset round %0d", round));
      wait_core(4);
      check_in_ready_high = 1'b1;
      check_stream(round, base);
    end

    wait_host_idle();
    read_status(status);
    check_flags("after the last round", status, flag(CORE_RESET_SEEN));
    wait_core(50);
    if (status_queue.size() != 0 || bank_queue.size() != 0 || vector_queue.size() != 0 || out_have_header) begin
      fail("packets left over after the core reset rounds");
    end
  endtask

  // SHORT CORE RESETS
  // A pulse on core_rst_n of one to two core cycles, with a packet offered as
  // the host's next beat. The pin falls at a set delay after a link_clk fall.
  // Before the link_clk rise (delays under 0.8 ns) the packet is already on
  // link_in, so only the pin's fall keeps it from being taken. After the rise it
  // is offered at the next fall. Either way it must be taken only once the flush
  // is complete, and then decoded: a STATUS_READ answered, an ENTRY_WRITE landed
  // and read back through a one-step schedule that sends the entry to the host.
  localparam int  PULSE_LENGTHS    = 5;
  localparam real PULSE_SHORTEST   = 1.3;   // ns, up to 2.9 ns in steps of 0.4 ns
  localparam int  PULSE_PHASES     = 4;
  localparam real PULSE_DELAY [PULSE_PHASES] = '{0.1, 0.7, 0.9, 1.4};   // ns after a link_clk fall

  // Ready is counted as the host sees it, at link_clk falls.
  int    ready_rises = 0;
  int    ready_falls = 0;
  logic  ready_sampled = 1'b0;
  logic  check_ready_rise = 1'b0;
  string pulse_where = "";

  always @(link_tick) begin
    if (link_in_ready && !ready_sampled) begin
      ready_rises++;
    end
    if (!link_in_ready && ready_sampled) begin
      ready_falls++;
    end
    if (check_ready_rise && link_in_ready && !(spill_east_in_ready && spill_west_in_ready)) begin
      fail({"link_in_ready high while the core domain is still in reset, ", pulse_where});
    end
    ready_sampled = link_in_ready;
  end

  task automatic test_core_pulse();
    logic [63:0] status;
    logic [63:0] value;
    longint start;
    int rises;
    int falls;
    int ticks;
    int round;
    real length;
    real delay;
    string where;
    bring_up();
    clear_status();
    clear_program();
    set_tile(4, 0, spill_field(ROUTE_HOST, 4, 1, 7, 1, 7));
    load_program(1);
    round = 0;

    for (int l = 0; l < PULSE_LENGTHS; l++) begin
      for (int p = 0; p < PULSE_PHASES; p++) begin
        for (int kind = 0; kind < 2; kind++) begin
          length = PULSE_SHORTEST + 0.4 * real'(l);
          delay = PULSE_DELAY[p];
          value = {16'hC0DE, 16'(round), 32'h5A5A_0000 | 32'(round)};
          where = $sformatf("%s, pulse of %0.1f ns from %0.1f ns after a link_clk fall",
                            (kind == 0) ? "STATUS_READ" : "ENTRY_WRITE", length, delay);
          pulse_where = where;
          round++;

          // packet offered around the pin's fall
          host_hold = 1'b1;
          @(link_tick);
          if (kind == 0) begin
            send(command(PKT_STATUS_READ));
          end else begin
            write_entry(4, 1, 7, value);
          end
          if (delay < LINK_HALF_NS) begin
            host_hold = 1'b0;
          end
          @(link_tick);
          #(delay);
          rises = ready_rises;
          falls = ready_falls;
          check_in_ready_high = 1'b0;
          check_ready_rise = 1'b1;
          core_rst_n = 1'b0;
          host_hold = 1'b0;
          fork
            begin
              @(link_tick);
              if (link_in_ready) begin
                fail({"link_in_ready still high at the first link_clk fall after the pin, ", where});
              end
            end
          join_none
          #(length);
          core_rst_n = 1'b1;

          // ready rises once, for good
          wait_link_ready({"after the core reset, ", where});
          ticks = 0;
          while (!(spill_east_in_ready && spill_west_in_ready)) begin
            @(core_tick);
            ticks++;
            if (ticks == 100) begin
              fail({"spill_*_in_ready stays low after the core reset, ", where});
              finish_run();
            end
          end
          check_in_ready_high = 1'b1;

          if (kind == 0) begin
            ticks = 0;
            while (status_queue.size() == 0 && ticks < 400) begin
              @(core_tick);
              ticks++;
            end
            if (status_queue.size() == 0) begin
              fail({"STATUS_READ never answered, ", where});
            end else begin
              status = status_queue.pop_front()[63:0];
              if (status != 64'(flag(CORE_RESET_SEEN))) begin
                fail($sformatf("status %016h, expected only core_reset_seen, %s", status, where));
              end
            end
          end else begin
            wait_host_idle();
            fence();
            send(run_header(1));
            read_status(status);
            if (status != 64'(flag(CORE_RESET_SEEN))) begin
              fail($sformatf("status %016h before the read-back step, expected only core_reset_seen, %s",
                             status, where));
            end
            strobe(start);
            wait_vectors(1);
            check_vector({"entry read back, ", where}, vector_header(4, ROUTE_HOST, 4, 1, 7), value);
          end

          wait_core(20);
          if (ready_rises - rises != 1 || ready_falls - falls != 1 || !link_in_ready) begin
            fail($sformatf("link_in_ready rose %0d and fell %0d times, expected once each, %s",
                           ready_rises - rises, ready_falls - falls, where));
          end
          check_ready_rise = 1'b0;
          if (host_queue.size() != 0 || status_queue.size() != 0 || bank_queue.size() != 0
              || vector_queue.size() != 0) begin
            fail({"packets left over, ", where});
            status_queue.delete();
            bank_queue.delete();
            vector_queue.delete();
          end
        end
      end
    end
  endtask

  // LINK RESET ALONE
  // The host resets its own link logic too, so it drops its queue and, once the
  // cluster's ready has had time to fall, offers restart_beat at a packet boundary.
  task automatic pulse_link_reset(input int cycles, input logic [63:0] restart_beat, output longint first_cycle,
                                  output longint last_cycle);
    longint sent_before;
    host_hold = 1'b1;
    @(link_tick);
    link_rst_n <= 1'b0;
    host_queue.delete();
    first_cycle = core_cycle;
    repeat (2) @(link_tick);
    check_link_in_ready_low = 1'b1;
    check_link_out_quiet = 1'b1;
    sent_before = host_beats_sent;
    send(restart_beat);
    host_hold = 1'b0;
    repeat (cycles) @(link_tick);
    link_rst_n <= 1'b1;
    check_link_out_quiet = 1'b0;
    check_link_in_ready_low = 1'b0;
    last_cycle = core_cycle;
    if (host_beats_sent != sent_before) begin
      fail("link beat accepted during link reset");
    end
  endtask

  task automatic wait_link_ready(input string where);
    int ticks;
    ticks = 0;
    while (!link_in_ready) begin
      @(link_tick);
      ticks++;
      if (ticks == 200) begin
        fail({"link_in_ready stays low ", where});
        finish_run();
      end
    end
  endtask

  task automatic status_after_link_reset(input string where, output logic [63:0] status);
    int ticks;
    wait_link_ready(where);
    ticks = 0;
    while (status_queue.size() == 0) begin
      @(core_tick);
      ticks++;
      if (ticks == 2000) begin
        fail({"no STATUS response ", where});
        finish_run();
      end
    end
    status = status_queue.pop_front()[63:0];
  endtask

  task automatic test_link_reset();
    logic [63:0] status;
    logic [63:0] data;
    logic [63:0] vector_data;
    longint start;
    longint first_cycle;
    longint last_cycle;
    longint halt;
    int spills;
    int ticks;
    vector_data = 64'h2222_0000_2222_0000;
    bring_up();
    clear_status();

    // four vectors and a BANK_DATA packet held in the output FIFO, then a link reset alone
    clear_program();
    set_tile(2, 0, spill_field(ROUTE_HOST, 0, 0, 0, 0, 1));
    write_entry(2, 0, 1, vector_data);
    load_program(1);
    send(run_header(4));
    read_status(status);
    out_ready_mode = READY_LOW;
    strobe(start);
    wait_core(30);
    send(bank_header(PKT_BANK_READ, 2, 'h40));
    wait_host_idle();
    wait_core(40);
    if (!link_out_valid) begin
      fail("no packet waits on link_out before the link reset");
    end
    pulse_link_reset(20, command(PKT_STATUS_READ), first_cycle, last_cycle);
    out_ready_mode = READY_HIGH;
    status_after_link_reset("after a link reset with packets held", status);
    if (status[10:0] != (flag(LINK_RESET_SEEN) | flag(VECTOR_DROP)) || status[63:11] != '0) begin
      fail($sformatf("status %016h after a link reset with packets held, expected vector_drop and link_reset_seen",
                     status));
    end
    wait_core(100);
    if (vector_queue.size() != 0 || bank_queue.size() != 0) begin
      fail("packets held at the link reset arrived after it");
      vector_queue.delete();
      bank_queue.delete();
    end

    // the same with the output FIFO empty and nothing arriving
    clear_status();
    wait_core(20);
    pulse_link_reset(20, command(PKT_STATUS_READ), first_cycle, last_cycle);
    status_after_link_reset("after a link reset with the output FIFO empty", status);
    if (status != 64'(flag(LINK_RESET_SEEN))) begin
      fail($sformatf("status %016h after a link reset with the output FIFO empty, expected only link_reset_seen",
                     status));
    end
    clear_status();
    log_spills = 1'b1;

    // schedule with vectors, neighbour spills and a busy bank 2
    clear_program();
    for (int p = 0; p < 4; p++) begin
      set_tile(0, p, spill_field(ROUTE_EAST, 1, 0, 6, 0, 1));
      set_tile(1, p, spill_field(ROUTE_WEST, 2, 1, 6, 0, 1));
      set_tile(3, p, state_field(0, 2, 0, 10, 1, 5));
    end
    set_tile(2, 0, spill_field(ROUTE_HOST, 0, 0, 0, 0, 1));
    write_entry(0, 0, 1, 64'h1111_0000_1111_0000);
    write_entry(1, 0, 1, 64'h1111_1111_1111_1111);
    write_entry(2, 0, 1, vector_data);
    write_entry(3, 0, 10, 64'h44);
    load_program(4);
    run_steps(0, start);
    wait_core(40);

    // packet cut after two data beats
    send(instr_header(7, 1, 201));
    send(64'h0);
    send(64'h0);
    wait_host_idle();
    clear_spill_logs();
    pulse_link_reset(40, command(PKT_STATUS_READ), first_cycle, last_cycle);
    spills = 0;
    foreach (east_log[i]) begin
      if (east_log[i][136:73] >= first_cycle && east_log[i][136:73] < last_cycle) begin
        spills++;
      end
    end
    if (longint'(spills) != last_cycle - first_cycle) begin
      fail($sformatf("east spills in %0d of %0d cycles of link reset", spills, last_cycle - first_cycle));
    end

    // the STATUS_READ offered during reset goes in at the first ready cycle
    wait_link_ready("after link reset");
    ticks = 0;
    while (status_queue.size() == 0) begin
      @(core_tick);
      ticks++;
      if (ticks == 2000) begin
        fail("no STATUS response after link reset");
        finish_run();
      end
    end
    status = status_queue.pop_front()[63:0];
    if (status[10:0] != (flag(LINK_RESET_SEEN) | flag(VECTOR_DROP) | flag(RUNNING)) || status[63:24] != '0) begin
      fail($sformatf("status %016h after link reset, expected running, vector_drop and link_reset_seen",
                     status));
    end

    // vectors resume whole and correct
    vector_queue.delete();
    wait_core(100);
    if (vector_queue.size() < 5) begin
      fail($sformatf("%0d vectors in 100 cycles after link reset", vector_queue.size()));
    end
    while (vector_queue.size() != 0) begin
      check_vector("vector after link reset", vector_header(2, ROUTE_HOST, 0, 0, 0), vector_data);
    end

    // an access waiting in the holding slot survives a link reset, and HALT passes it
    send(command(PKT_STATUS_CLEAR));
    write_bank(2, 'h21, 64'hACCE_5500_0000_0021);
    wait_core(40);
    read_status(status);
    if (status[ACCESS_PENDING] != 1'b1 || status[RUNNING] != 1'b1) begin
      fail($sformatf("status %016h, expected the bank write to wait while bank 2 is busy", status));
    end

    // a BANK_READ stalled in the decoder behind it is dropped by the flush
    send(bank_header(PKT_BANK_READ, 0, 'h10));
    wait_host_idle();
    wait_core(20);
    pulse_link_reset(40, command(PKT_STATUS_READ), first_cycle, last_cycle);
    wait_link_ready("after the second link reset");
    ticks = 0;
    while (status_queue.size() == 0) begin
      @(core_tick);
      ticks++;
      if (ticks == 2000) begin
        fail("no STATUS response after the second link reset");
        finish_run();
      end
    end
    status = status_queue.pop_front()[63:0];
    if (!status[ACCESS_PENDING] || !status[LINK_RESET_SEEN]) begin
      fail($sformatf("status %016h after the second link reset, expected the bank write still waiting",
                     status));
    end
    vector_queue.delete();
    halt_schedule(halt);
    wait_halted();
    fence();
    read_bank(2, 'h21, data);
    if (data != 64'hACCE_5500_0000_0021) begin
      fail($sformatf("bank 2 address 21 reads %016h, the write in the holding slot was lost", data));
    end
    read_status(status);
    if (status[10:0] != (flag(LINK_RESET_SEEN) | flag(VECTOR_DROP))) begin
      fail($sformatf("status %016h at the end, expected vector_drop and link_reset_seen", status));
    end
    while (vector_queue.size() != 0) begin
      check_vector("vector before halt", vector_header(2, ROUTE_HOST, 0, 0, 0), vector_data);
    end
  endtask

  // IDLE
  task automatic test_idle();
    logic [63:0] status;
    longint start;
    longint halt;
    longint steps;
    logic [63:0] initial_value [0:7][0:1];
    logic [63:0] increment [0:7][0:1];
    bring_up();
    clear_status();

    // every slice adds in every step
    clear_program();
    for (int p = 0; p < 8; p++) begin
      for (int t = 0; t < 8; t++) begin
        set_group_add(t, p, 0, 1, 1, 2);
        set_group_add(t, p, 1, 1, 1, 2);
      end
    end
    for (int t = 0; t < 8; t++) begin
      for (int g = 0; g < 2; g++) begin
        initial_value[t][g] = {8'(16 * t + g), 56'h00_FFFF_FFFF_FF00} ^ 64'(t * 977 + g * 31);
        increment[t][g] = 64'h0000_0001_0000_0081 * 64'(t + 2 * g + 1);
        write_entry(t, g, 1, initial_value[t][g]);
        write_entry(t, g, 2, increment[t][g]);
      end
    end
    load_program(8);
    run_steps(0, start);
    wait_core(100);
    halt_schedule(halt);
    wait_halted();
    read_status(status);
    check_flags("before idle", status, '0);
    wait_core(20);

    // halted, clocks running, nothing at the pins
    outputs_held = output_pins();
    check_outputs_still = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_core(400);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_outputs_still = 1'b0;

    // steps issued from start+3 to halt+2, each adding once
    steps = halt - start;
    clear_program();
    set_tile(0, 0, spill_field(ROUTE_HOST, 0, 0, 1, 0, 1));
    set_tile(0, 1, spill_field(ROUTE_HOST, 0, 1, 1, 1, 1));
    set_tile(7, 2, spill_field(ROUTE_HOST, 7, 0, 1, 0, 1));
    set_tile(7, 3, spill_field(ROUTE_HOST, 7, 1, 1, 1, 1));
    load_program(4);
    run_steps(4, start);
    wait_vectors(4);
    check_vector("tile 0 group 0 sum", vector_header(0, ROUTE_HOST, 0, 0, 1),
                 initial_value[0][0] + 64'(steps) * increment[0][0]);
    check_vector("tile 0 group 1 sum", vector_header(0, ROUTE_HOST, 0, 1, 1),
                 initial_value[0][1] + 64'(steps) * increment[0][1]);
    check_vector("tile 7 group 0 sum", vector_header(7, ROUTE_HOST, 7, 0, 1),
                 initial_value[7][0] + 64'(steps) * increment[7][0]);
    check_vector("tile 7 group 1 sum", vector_header(7, ROUTE_HOST, 7, 1, 1),
                 initial_value[7][1] + 64'(steps) * increment[7][1]);
    read_status(status);
    check_flags("after idle", status, '0);
  endtask

  // POWER-UP
  // Both pins are low from time 0, or are pulled low here when the test follows
  // another, and are released about 15 ns later, the link first with
  // +powerup_link_first, the second +powerup_gap_ns later. Nothing is sent until
  // link_in_ready rises. The cluster must then be halted with nothing armed and
  // no BIST, L at 256 and pc at 0, with only core_reset_seen among the sticky
  // flags. link_reset_seen is judged only when the link pin rises well after the
  // core pin, because the specification sets it then.
  localparam real    POWERUP_LOW_NS  = 15.0;
  localparam longint POWERUP_WATCH   = 2700;   // core cycles, past a BIST's length
  localparam int     POWERUP_RUN     = 511;    // ends at pc 255 only when L is 256

  function automatic string status_fields(input logic [63:0] bits);
    string names [11] = '{"running", "access_pending", "bist_done", "bist_fail", "spill_collision",
                          "bank_collision", "write_collision", "vector_drop", "neighbour_drop",
                          "core_reset_seen", "link_reset_seen"};
    string text;
    text = "";
    for (int i = 0; i < 11; i++) begin
      if (bits[i]) begin
        text = {text, " ", names[i]};
      end
    end
    if (bits[23:16] != '0) begin
      text = {text, " pc"};
    end
    if (bits[47:32] != '0) begin
      text = {text, " bist_fail_instr"};
    end
    if (bits[51:48] != '0) begin
      text = {text, " bist_fail_state"};
    end
    if (bits[63:52] != '0 || bits[31:24] != '0 || bits[15:11] != '0) begin
      text = {text, " reserved bits"};
    end
    return text;
  endfunction

  task automatic test_powerup();
    logic [63:0] status;
    logic [63:0] expected;
    logic [63:0] judged;
    longint start;
    longint first_cycle;
    longint beats_before;
    real gap_ns;
    logic link_first;
    int ticks;
    gap_ns = 5.0;
    void'($value$plusargs("powerup_gap_ns=%f", gap_ns));
    link_first = $test$plusargs("powerup_link_first");
    check_in_ready_high = 1'b0;
    host_hold = 1'b0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(POWERUP_LOW_NS);
    if (link_first) begin
      link_rst_n = 1'b1;
      #(gap_ns);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(gap_ns);
      link_rst_n = 1'b1;
    end
    beats_before = beats_received;
    wait_link_ready("after power-up");
    ticks = 0;
    while (!(spill_east_in_ready && spill_west_in_ready)) begin
      @(core_tick);
      ticks++;
      if (ticks == 100) begin
        fail("spill_*_in_ready stays low after power-up");
        finish_run();
      end
    end
    check_in_ready_high = 1'b1;
    if (beats_received != beats_before) begin
      fail($sformatf("%0d link_out beats after power-up with nothing sent", beats_received - beats_before));
    end

    // halted, nothing armed, no BIST, over a BIST's length
    expected = 64'(flag(CORE_RESET_SEEN));
    judged = '1;
    if (!link_first && gap_ns >= 50.0) begin
      expected[LINK_RESET_SEEN] = 1'b1;
    end else begin
      judged[LINK_RESET_SEEN] = 1'b0;
    end
    first_cycle = core_cycle;
    forever begin
      read_status(status);
      if ((status & judged) != expected) begin
        fail($sformatf("status %016h %0d cycles after power-up, expected %016h, differs in%s", status,
                       core_cycle - first_cycle, expected, status_fields((status & judged) ^ expected)));
      end
      if (core_cycle >= first_cycle + POWERUP_WATCH) begin
        break;
      end
      strobe(start);
      wait_core(200);
    end
    if (status_queue.size() != 0 || bank_queue.size() != 0 || vector_queue.size() != 0 || out_have_header) begin
      fail("packets after power-up that nobody asked for");
      status_queue.delete();
      bank_queue.delete();
      vector_queue.delete();
    end

    // schedule length 256 from the pc wrap
    send(run_header(POWERUP_RUN));
    read_status(status);
    strobe(start);
    wait_halted();
    read_status(status);
    if (status[23:16] != 8'(POWERUP_RUN % 256)) begin
      fail($sformatf("pc %0d after RUN %0d from power-up, expected %0d of a schedule length of 256",
                     status[23:16], POWERUP_RUN, POWERUP_RUN % 256));
    end
    wait_core(20);
    vector_queue.delete();
  endtask

  // BIST WITH FAULTED MACROS
  // The SRAM models take their faults from plusargs that carry the macro's
  // number, which is its bit in bist_fail. Every faulted macro must raise its own
  // bit and no other. Stuck-at and decoder faults are found by up r0 w1 or up r1
  // w0. A coupling fault must have its aggressor below its victim, so that the
  // aggressor's fall in down r1 w0 sets the victim after that element has read
  // and cleared it, and only the final up r0 finds it.
  localparam int MACROS = 20;

  task automatic fault_masks(output logic [MACROS-1:0] early, output logic [MACROS-1:0] late);
    string spec;
    int aggressor;
    int victim;
    int position;
    early = '0;
    late = '0;
    for (int n = 0; n < MACROS; n++) begin
      if ($test$plusargs($sformatf("stuck%0d=", n)) || $test$plusargs($sformatf("decoder%0d=", n))) begin
        early[n] = 1'b1;
      end
      if ($value$plusargs($sformatf("coupling%0d=%%s", n), spec)) begin
        if ($sscanf(spec, "%d,%d,%d", aggressor, victim, position) != 3 || aggressor >= victim) begin
          fail($sformatf("coupling%0d=%s must name an aggressor below its victim", n, spec));
        end
        late[n] = !early[n];
      end
    end
  endtask

  function automatic logic [63:0] bist_status(input logic done, input logic [MACROS-1:0] fails);
    logic [63:0] status;
    status = '0;
    status[51:32] = fails;
    status[BIST_FAIL] = |fails;
    status[BIST_DONE] = done;
    return status;
  endfunction

  task automatic check_bist(input string where, input logic [63:0] status, input logic [63:0] expected);
    if (status != expected) begin
      fail($sformatf("%s: status %016h, expected %016h (bist_fail %05h, expected %05h)", where, status,
                     expected, status[51:32], expected[51:32]));
    end
  endtask

  task automatic wait_until(input longint cycle);
    while (core_cycle < cycle) begin
      @(core_tick);
    end
  endtask

  // Cycles count from the core cycle in which the BIST_START beat has been
  // taken. The STATUS_READ of each check has about the same link and decode
  // delay, so the checks fall within a few cycles of the March steps named.
  task automatic test_bist_faults();
    logic [63:0] status;
    logic [MACROS-1:0] early;
    logic [MACROS-1:0] late;
    longint start;
    fault_masks(early, late);
    if ((early | late) == '0) begin
      fail("no macro is faulted");
    end
    bring_up();
    clear_status();

    // The second BIST must clear the first one's flags and done at its start.
    for (int pass = 1; pass <= 2; pass++) begin
      send(command(PKT_BIST_START));
      wait_host_idle();
      start = core_cycle;

      // up w0, nothing read yet
      wait_until(start + 60);
      read_status(status);
      check_bist($sformatf("BIST %0d, first element", pass), status, bist_status(1'b0, '0));

      // early in down r0 w1
      wait_until(start + 1350);
      read_status(status);
      check_bist($sformatf("BIST %0d, fourth element", pass), status, bist_status(1'b0, early));

      // down r1 w0 has read every address above 11
      wait_until(start + 2290);
      read_status(status);
      check_bist($sformatf("BIST %0d, end of the fifth element", pass), status, bist_status(1'b0, early));

      // 2,560 accesses, so not done yet
      wait_until(start + 2520);
      read_status(status);
      if (status[BIST_DONE] || (status[51:32] & ~late) != early) begin
        fail($sformatf("BIST %0d, last element: status %016h", pass, status));
      end

      wait_until(start + 2620);
      read_status(status);
      check_bist($sformatf("BIST %0d, done", pass), status, bist_status(1'b1, early | late));
    end
  endtask

  // RUN SELECTION
  // A run can chain tests, separated by commas, each from its own reset.
  function automatic real test_watchdog(input string name);
    case (name)
      "workload": return 30000.0;
      "bist":     return 40000.0;
      default:    return 20000.0;
    endcase
  endfunction

  task automatic run_test(input string name, input logic chained);
    $display("test %s, core_clk %0.3f ns", name, core_period_ns);
    case (name)
      "workload", "arith", "spills", "banks", "control", "bist": begin
        if (chained) begin
          fail({"case ", name, " cannot be chained"});
        end else begin
          play_case(name);
        end
      end
      "latency":     test_latency();
      "neighbour":   test_neighbour();
      "output":      test_output();
      "core_reset":  test_core_reset();
      "core_pulse":  test_core_pulse();
      "link_reset":  test_link_reset();
      "idle":        test_idle();
      "powerup":     test_powerup();
      "bist_faults": test_bist_faults();
      default:       fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    string tests [$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace = $test$plusargs("trace");
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (tests[i]) begin
      watchdog_ns += test_watchdog(tests[i]);
    end
    foreach (tests[i]) begin
      run_test(tests[i], tests.size() > 1);
    end
    finish_run();
  end

endmodule

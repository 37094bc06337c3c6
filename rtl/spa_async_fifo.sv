// Dual-clock FIFO of eight words with Gray-coded pointers.
module spa_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_clear,       // hold the write pointer at 0
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [3:0]       write_used,        // words written and not yet seen read

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_clear,        // hold the read pointer at 0
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 8;

  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_pointer_gray;
  logic [3:0]       write_gray_synced;       // in read_clk
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [3:0]       read_pointer_gray;
  logic [3:0]       read_gray_synced;        // in write_clk
  logic [3:0]       read_pointer_synced;
  logic [WIDTH-1:0] entry_words [DEPTH];

  // POINTER SYNCHRONIZERS
  // These flops have no reset, so that each side keeps tracking the other side's
  // pointer through its own reset. The flush handshake decides when they are used.
  for (genvar index = 0; index < 4; index++) begin : g_sync
    spa_sync u_write_to_read (
      .clk   (read_clk),
      .rst_n (1'b1),
      .d     (write_pointer_gray[index]),
      .q     (write_gray_synced[index])
    );

    spa_sync u_read_to_write (
      .clk   (write_clk),
      .rst_n (1'b1),
      .d     (read_pointer_gray[index]),
      .q     (read_gray_synced[index])
    );
  end

  // WRITE POINTER
  // Pointers are cleared only by the flush handshake and never by a reset, so that
  // a side that still runs never sees the other side's pointer jump.
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer      <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // FILL LEVEL
  assign read_pointer_synced[3] = read_gray_synced[3];
  assign read_pointer_synced[2] = read_pointer_synced[3] ^ read_gray_synced[2];
  assign read_pointer_synced[1] = read_pointer_synced[2] ^ read_gray_synced[1];
  assign read_pointer_synced[0] = read_pointer_synced[1] ^ read_gray_synced[0];

  assign write_used = write_pointer - read_pointer_synced;
  assign write_full = write_pointer_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    // Entries hold no reset value. A reset that opened their gates would overwrite
    // words that the other side may still be reading before it sees the flush.
    assign entry_enable = write_enable && write_pointer[2:0] == 3'(entry);

    spa_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry_words[entry] = word;
  end

  // READ POINTER
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer      <= 4'd0;
      read_pointer_gray <= 4'd0;
    end else if (read_enable) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_empty = read_pointer_gray == write_gray_synced;
  assign read_data  = entry_words[read_pointer[2:0]];

endmodule

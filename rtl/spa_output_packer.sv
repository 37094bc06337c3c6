// Output FIFO writer for vectors, bank data and status packets.
module spa_output_packer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_running,

  // VECTORS
  input  logic        vec_valid,
  input  logic [2:0]  vec_tile,
  input  logic [10:0] vec_tag,
  input  logic [63:0] vec_data,
  output logic        vector_drop,

  // STATUS PACKETS
  input  logic        status_read,
  input  logic [63:0] status_word,
  output logic        status_busy,

  // BANK DATA PACKETS
  input  logic        bank_read_pending,
  input  logic        bank_response_capture,
  input  logic [63:0] bank_response_data,
  input  logic [1:0]  response_bank,
  input  logic [7:0]  response_address,
  output logic        response_held,

  // OUTPUT FIFO
  input  logic        fifo_full,
  input  logic [3:0]  fifo_used,
  output logic        fifo_write,
  output logic [79:0] fifo_data           // {kind, source, tag, data}
);

  localparam logic [1:0] KIND_VECTOR    = 2'd1;
  localparam logic [1:0] KIND_BANK_DATA = 2'd2;
  localparam logic [1:0] KIND_STATUS    = 2'd3;

  logic        was_running;
  logic        flush_loss;
  logic        status_valid;
  logic        status_ahead;              // the status packet goes before the pending bank data
  logic [63:0] status_data;
  logic        bank_valid;
  logic [63:0] bank_data;
  logic        write_vector;
  logic        response_cycle;
  logic        status_go;
  logic        write_status;
  logic        write_bank;
  logic        status_clk;
  logic        bank_clk;

  // VECTORS
  // A vector is never held back: it is written, or dropped when the FIFO is full or
  // flushing. Packets that a flush finds in the FIFO are lost as well, and count
  // as dropped.
  assign write_vector = vec_valid && core_running && !fifo_full;
  assign flush_loss   = was_running && !core_running && fifo_used != 4'd0;
  assign vector_drop  = (vec_valid && !write_vector) || flush_loss;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      was_running <= 1'b0;
    end else begin
      was_running <= core_running;
    end
  end

  // RESPONSE ORDER
  // Responses take cycles without a vector. A status packet read after a BANK_READ
  // waits for its bank data, one read before it goes first.
  assign response_cycle = core_running && !vec_valid && !fifo_full;
  assign status_go      = status_valid && (status_ahead || !bank_read_pending);
  assign write_status   = response_cycle && status_go;
  assign write_bank     = response_cycle && !status_go && bank_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_running) begin
      status_valid <= 1'b0;
      status_ahead <= 1'b0;
      bank_valid   <= 1'b0;
    end else begin
      if (status_read) begin
        status_valid <= 1'b1;
        status_ahead <= !bank_read_pending;
      end else begin
        if (write_status) begin
          status_valid <= 1'b0;
        end
        if (!bank_read_pending) begin
          status_ahead <= 1'b1;
        end
      end
      if (bank_response_capture) begin
        bank_valid <= 1'b1;
      end else if (write_bank) begin
        bank_valid <= 1'b0;
      end
    end
  end

  assign status_busy   = status_valid;
  assign response_held = bank_valid;

  // HOLDING REGISTERS
  // The status word is taken when STATUS_READ is decoded.
  spa_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_read || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= status_word;
  end

  spa_clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_response_capture || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_data <= bank_response_data;
  end

  // FIFO WRITE
  // The data select uses vec_valid alone and leaves full and flush to the write
  // enable, to keep the wide select off the clock gate enables.
  assign fifo_write = write_vector || write_status || write_bank;

  always_comb begin
    if (vec_valid) begin
      fifo_data = {KIND_VECTOR, vec_tile, vec_tag, vec_data};
    end else if (status_go) begin
      fifo_data = {KIND_STATUS, 3'd0, 11'd0, status_data};
    end else begin
      fifo_data = {KIND_BANK_DATA, {1'b0, response_bank}, {3'd0, response_address}, bank_data};
    end
  end

endmodule

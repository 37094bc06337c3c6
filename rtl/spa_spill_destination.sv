// Destination register of the spill network with its priority select.
module spa_spill_destination #(
  parameter int SOURCES = 8,
  parameter bit CONFIG = 1'b0,                      // the last source is the configuration engine
  parameter bit GATED = 1'b1,                       // registers behind a clock gate
  parameter int TAG_WIDTH = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [SOURCES-1:0]              request,       // one-hot decoded at the sources
  input  logic [SOURCES-1:0][TAG_WIDTH-1:0] source_tag,
  input  logic [SOURCES-1:0][63:0]        source_data,
  input  logic                            out_ready,     // neighbour ready for the edge outputs, else 1
  output logic                            valid,
  output logic [TAG_WIDTH-1:0]            tag,
  output logic [63:0]                     data,
  output logic                            collision,     // registered pulses
  output logic                            drop,
  output logic                            config_taken
);

  // The configuration engine only wins a cycle with no other request, and its
  // request is masked in the cycle after it was taken because the engine
  // lowers it only once it has seen config_taken.

  localparam int PLAIN = SOURCES - (CONFIG ? 1 : 0);

  logic                 valid_q;
  logic [TAG_WIDTH-1:0] tag_q;
  logic [63:0]          data_q;
  logic                 collision_q;
  logic                 drop_q;
  logic                 taken_q;

  logic [SOURCES-1:0]   live;
  logic [SOURCES-1:0]   grant;
  logic [SOURCES-1:0]   lower;
  logic                 any_request;
  logic [TAG_WIDTH-1:0] tag_next;
  logic [63:0]          data_next;
  logic                 hold_clk;

  if (CONFIG) begin : with_config
    assign live = {request[SOURCES-1] & ~taken_q, request[SOURCES-2:0]};
  end else begin : plain
    assign live = request;
  end

  assign any_request = |live;

  // PRIORITY, LOWEST SOURCE WINS
  assign lower[0] = 1'b0;
  for (genvar i = 1; i < SOURCES; i++) begin : prefix
    assign lower[i] = |live[i-1:0];
  end

  assign grant = live & ~lower;

  // AND-OR SELECT
  logic [TAG_WIDTH-1:0] tag_term [SOURCES];
  logic [63:0]          data_term [SOURCES];

  for (genvar i = 0; i < SOURCES; i++) begin : term
    assign tag_term[i] = source_tag[i] & {TAG_WIDTH{grant[i]}};
    assign data_term[i] = source_data[i] & {64{grant[i]}};
  end

  always_comb begin
    tag_next = '0;
    data_next = '0;
    for (int i = 0; i < SOURCES; i++) begin
      tag_next = tag_next | tag_term[i];
      data_next = data_next | data_term[i];
    end
  end

  // REGISTER
  if (GATED) begin : gated
    spa_clock_gate u_gate (
      .clk         (clk),
      .enable      (any_request | valid_q | collision_q | drop_q | taken_q | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );
  end else begin : free
    assign hold_clk = clk;
  end

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      collision_q <= 1'b0;
      drop_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      valid_q <= any_request & out_ready;
      collision_q <= |(live[PLAIN-1:0] & lower[PLAIN-1:0]);
      drop_q <= any_request & ~out_ready;
      taken_q <= CONFIG & grant[SOURCES-1];
    end
  end

  always_ff @(posedge hold_clk) begin
    tag_q <= tag_next;
    data_q <= data_next;
  end

  assign valid = valid_q;
  assign tag = tag_q;
  assign data = data_q;
  assign collision = collision_q;
  assign drop = drop_q;
  assign config_taken = taken_q;

endmodule

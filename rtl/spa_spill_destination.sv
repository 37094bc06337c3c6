// Destination register of the spill network with its 11-source select.
module spa_spill_destination #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [10:0]                request,       // one-hot decoded at the sources
  input  logic [10:0][TAG_WIDTH-1:0] source_tag,
  input  logic [10:0][63:0]          source_data,
  input  logic                       out_ready,     // neighbour ready for the edge outputs, else 1
  output logic                       valid,
  output logic [TAG_WIDTH-1:0]       tag,
  output logic [63:0]                data,
  output logic                       collision,     // registered pulses
  output logic                       drop,
  output logic                       config_taken
);

  // Source 10 is the configuration engine. It only wins a cycle with no other
  // request, and its request is masked in the cycle after it was taken
  // because the engine lowers it only once it has seen config_taken.

  logic                 valid_q;
  logic [TAG_WIDTH-1:0] tag_q;
  logic [63:0]          data_q;
  logic                 collision_q;
  logic                 drop_q;
  logic                 taken_q;

  logic [10:0]          live;
  logic [10:0]          grant;
  logic [10:0]          lower;
  logic                 any_request;
  logic [TAG_WIDTH-1:0] tag_next;
  logic [63:0]          data_next;
  logic                 hold_clk;

  assign live = {request[10] & ~taken_q, request[9:0]};
  assign any_request = |live;

  // PRIORITY, LOWEST SOURCE WINS
  assign lower[0] = 1'b0;
  for (genvar i = 1; i < 11; i++) begin : prefix
    assign lower[i] = |live[i-1:0];
  end

  assign grant = live & ~lower;

  // AND-OR SELECT
  logic [TAG_WIDTH-1:0] tag_term [11];
  logic [63:0]          data_term [11];

  for (genvar i = 0; i < 11; i++) begin : term
    assign tag_term[i] = source_tag[i] & {TAG_WIDTH{grant[i]}};
    assign data_term[i] = source_data[i] & {64{grant[i]}};
  end

  always_comb begin
    tag_next = '0;
    data_next = '0;
    for (int i = 0; i < 11; i++) begin
      tag_next = tag_next | tag_term[i];
      data_next = data_next | data_term[i];
    end
  end

  // REGISTER
  spa_clock_gate u_gate (
    .clk         (clk),
    .enable      (any_request | valid_q | collision_q | drop_q | taken_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      collision_q <= 1'b0;
      drop_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      valid_q <= any_request & out_ready;
      collision_q <= |(live[9:0] & lower[9:0]);
      drop_q <= any_request & ~out_ready;
      taken_q <= grant[10];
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

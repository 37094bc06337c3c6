// Cross-tile spill network with destination and neighbour registers.
module spa_spill_network (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // TILES
  input  logic [7:0]       tile_out_valid,
  input  logic [7:0][10:0] tile_out_tag,
  input  logic [7:0][63:0] tile_out_data,
  output logic [7:0]       tile_in_valid,
  output logic [7:0][5:0]  tile_in_tag,
  output logic [7:0][63:0] tile_in_data,

  // NEIGHBOUR INPUTS
  input  logic             east_in_valid,
  input  logic [8:0]       east_in_tag,
  input  logic [63:0]      east_in_data,
  output logic             east_in_ready,
  input  logic             west_in_valid,
  input  logic [8:0]       west_in_tag,
  input  logic [63:0]      west_in_data,
  output logic             west_in_ready,

  // NEIGHBOUR OUTPUTS
  output logic             east_out_valid,
  output logic [8:0]       east_out_tag,
  output logic [63:0]      east_out_data,
  input  logic             east_out_ready,
  output logic             west_out_valid,
  output logic [8:0]       west_out_tag,
  output logic [63:0]      west_out_data,
  input  logic             west_out_ready,

  // CONFIGURATION ENGINE
  input  logic             cfg_valid,
  input  logic [2:0]       cfg_tile,
  input  logic [5:0]       cfg_tag,
  input  logic [63:0]      cfg_data,
  output logic             cfg_taken,

  // HOST
  output logic             host_valid,
  output logic [2:0]       host_tile,
  output logic [10:0]      host_tag,
  output logic [63:0]      host_data,

  // FLAGS
  output logic             spill_collision,
  output logic             neighbour_drop
);

  localparam logic [1:0] ROUTE_TILE = 2'd0;
  localparam logic [1:0] ROUTE_EAST = 2'd1;
  localparam logic [1:0] ROUTE_WEST = 2'd2;
  localparam logic [1:0] ROUTE_HOST = 2'd3;

  logic              east_ready_q;
  logic              west_ready_q;
  logic              east_live;
  logic              west_live;

  logic [7:0][7:0]   tile_request;  // [source][destination tile]
  logic [7:0]        east_request;
  logic [7:0]        west_request;
  logic [7:0]        host_request;

  logic [7:0][5:0]   tile_source_tag;
  logic [7:0][63:0]  source_data;
  logic [7:0][8:0]   edge_source_tag;
  logic [7:0][13:0]  host_source_tag;
  logic [2:0][5:0]   far_source_tag;    // east, west, configuration engine
  logic [2:0][63:0]  far_source_data;

  logic [7:0]        tile_collision;
  logic [7:0]        tile_taken;
  logic              east_collision;
  logic              west_collision;
  logic              host_collision;
  logic              east_drop;
  logic              west_drop;
  logic [13:0]       host_word_tag;

  // INPUT READY
  // Ready is a plain register that follows the synchronous reset, so it is low
  // from the first reset edge until the cycle after reset ends. Keep stops
  // synthesis from merging the east and west flops, which sit at opposite edges.
  (* keep *)
  always_ff @(posedge clk) begin
    east_ready_q <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_ready_q <= rst_n;
  end

  assign east_in_ready = east_ready_q;
  assign west_in_ready = west_ready_q;
  assign east_live = east_in_valid & east_ready_q;
  assign west_live = west_in_valid & west_ready_q;

  // SOURCE DECODE
  for (genvar s = 0; s < 8; s++) begin : source
    logic [1:0] route;
    logic [2:0] target;

    assign route = tile_out_tag[s][10:9];
    assign target = tile_out_tag[s][8:6];

    for (genvar t = 0; t < 8; t++) begin : target_tile
      assign tile_request[s][t] = tile_out_valid[s] & (route == ROUTE_TILE) & (target == 3'(t));
    end

    assign east_request[s] = tile_out_valid[s] & (route == ROUTE_EAST);
    assign west_request[s] = tile_out_valid[s] & (route == ROUTE_WEST);
    assign host_request[s] = tile_out_valid[s] & (route == ROUTE_HOST);

    assign tile_source_tag[s] = tile_out_tag[s][5:0];
    assign edge_source_tag[s] = tile_out_tag[s][8:0];
    assign host_source_tag[s] = {3'(s), tile_out_tag[s]};
    assign source_data[s] = tile_out_data[s];
  end

  assign far_source_tag[0] = east_in_tag[5:0];
  assign far_source_tag[1] = west_in_tag[5:0];
  assign far_source_tag[2] = cfg_tag;
  assign far_source_data[0] = east_in_data;
  assign far_source_data[1] = west_in_data;
  assign far_source_data[2] = cfg_data;

  // TILE DESTINATIONS
  // Each tile has two registers. The destination register beside the tile
  // takes the tiles' spills, and a neighbour register at the spine centre
  // takes the east and west inputs and the configuration engine, so that no
  // neighbour pin has to cross the whole row in one cycle. The tile's spill_in
  // takes the destination register when it holds a spill, else the neighbour
  // register. The configuration engine only takes a cycle in which no tile
  // targets the tile either, so the lowest source still wins.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar t = 0; t < 8; t++) begin : destination
    logic [7:0]       near_request;
    logic [2:0]       far_request;
    logic             near_valid;
    logic [5:0]       near_tag;
    logic [63:0]      near_data;
    logic             near_collision;
    logic             far_valid;
    logic [5:0]       far_tag;
    logic [63:0]      far_data;
    logic             far_collision;

    for (genvar s = 0; s < 8; s++) begin : column
      assign near_request[s] = tile_request[s][t];
    end

    assign far_request[0] = east_live & (east_in_tag[8:6] == 3'(t));
    assign far_request[1] = west_live & (west_in_tag[8:6] == 3'(t));
    assign far_request[2] = cfg_valid & (cfg_tile == 3'(t)) & ~(|near_request);

    spa_spill_destination #(
      .SOURCES   (8),
      .TAG_WIDTH (6)
    ) u_register (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request      (near_request),
      .source_tag   (tile_source_tag),
      .source_data  (source_data),
      .out_ready    (1'b1),
      .valid        (near_valid),
      .tag          (near_tag),
      .data         (near_data),
      .collision    (near_collision),
      .drop         (),
      .config_taken ()
    );

    // The neighbour register has no clock gate. A gate's enable from the
    // neighbour pins, half the row away, missed by 191 ps after the clock
    // tree, because the gate sees its clock about 100 ps before its registers.
    spa_spill_destination #(
      .SOURCES   (3),
      .CONFIG    (1'b1),
      .GATED     (1'b0),
      .TAG_WIDTH (6)
    ) u_neighbour (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request      (far_request),
      .source_tag   (far_source_tag),
      .source_data  (far_source_data),
      .out_ready    (1'b1),
      .valid        (far_valid),
      .tag          (far_tag),
      .data         (far_data),
      .collision    (far_collision),
      .drop         (),
      .config_taken (tile_taken[t])
    );

    // A neighbour spill that meets a tile's spill here is dropped. The
    // configuration engine never meets one, as its request above shows.
    assign tile_in_valid[t] = near_valid | far_valid;
    assign tile_in_tag[t] = near_valid ? near_tag : far_tag;
    assign tile_in_data[t] = near_valid ? near_data : far_data;
    assign tile_collision[t] = near_collision | far_collision | (near_valid & far_valid);
  end

  // EDGE OUTPUTS
  spa_spill_destination #(
    .SOURCES   (8),
    .TAG_WIDTH (9)
  ) u_east_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .request      (east_request),
    .source_tag   (edge_source_tag),
    .source_data  (source_data),
    .out_ready    (east_out_ready),
    .valid        (east_out_valid),
    .tag          (east_out_tag),
    .data         (east_out_data),
    .collision    (east_collision),
    .drop         (east_drop),
    .config_taken ()
  );

  spa_spill_destination #(
    .SOURCES   (8),
    .TAG_WIDTH (9)
  ) u_west_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .request      (west_request),
    .source_tag   (edge_source_tag),
    .source_data  (source_data),
    .out_ready    (west_out_ready),
    .valid        (west_out_valid),
    .tag          (west_out_tag),
    .data         (west_out_data),
    .collision    (west_collision),
    .drop         (west_drop),
    .config_taken ()
  );

  // HOST
  // The source tile number rides in the top three tag bits, so the select
  // encodes the winner with the same AND-OR.
  spa_spill_destination #(
    .SOURCES   (8),
    .TAG_WIDTH (14)
  ) u_host (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .request      (host_request),
    .source_tag   (host_source_tag),
    .source_data  (source_data),
    .out_ready    (1'b1),
    .valid        (host_valid),
    .tag          (host_word_tag),
    .data         (host_data),
    .collision    (host_collision),
    .drop         (),
    .config_taken ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign host_tile = host_word_tag[13:11];
  assign host_tag = host_word_tag[10:0];

  // FLAGS
  assign spill_collision = (|tile_collision) | east_collision | west_collision | host_collision;
  assign neighbour_drop = east_drop | west_drop;
  assign cfg_taken = |tile_taken;

endmodule

// Segmented carry lookahead and carry flag for one group of eight slices.
module spa_group_lookahead (
  input  logic            execute_clk,
  input  logic            rst_n,
  input  logic            step,
  input  logic [7:0]      slice_generate,
  input  logic [7:0]      slice_propagate,
  input  logic [7:0]      arith,
  input  logic [7:0][1:0] cmode,
  output logic [7:0]      carry_in
);

  logic flag;

  // CARRY-IN NODES
  // Node s gives the carry into slice s as generate | propagate & (carry into s-1).
  // A slice that does not chain starts a new segment with a propagate of 0.
  logic [7:0] node_generate;
  logic [7:0] node_propagate;

  for (genvar s = 0; s < 8; s++) begin : g_node
    logic chain;
    logic constant;

    assign chain    = cmode[s] == 2'd2;
    assign constant = (cmode[s] == 2'd1) | ((cmode[s] == 2'd3) & flag);

    if (s == 0) begin : g_base
      assign node_generate[s]  = ~chain & constant;
      assign node_propagate[s] = 1'b0;
    end else begin : g_link
      assign node_generate[s]  = chain ? (arith[s-1] & slice_generate[s-1]) : constant;
      assign node_propagate[s] = chain & arith[s-1] & slice_propagate[s-1];
    end
  end

  // KOGGE-STONE PREFIX
  logic [7:0] level1_generate;
  logic [7:0] level1_propagate;
  logic [7:0] level2_generate;
  logic [7:0] level2_propagate;

  always_comb begin
    level1_generate  = node_generate;
    level1_propagate = node_propagate;
    for (int s = 1; s < 8; s++) begin
      level1_generate[s]  = node_generate[s] | (node_propagate[s] & node_generate[s-1]);
      level1_propagate[s] = node_propagate[s] & node_propagate[s-1];
    end
    level2_generate  = level1_generate;
    level2_propagate = level1_propagate;
    for (int s = 2; s < 8; s++) begin
      level2_generate[s]  = level1_generate[s] | (level1_propagate[s] & level1_generate[s-2]);
      level2_propagate[s] = level1_propagate[s] & level1_propagate[s-2];
    end
    carry_in = level2_generate;
    for (int s = 4; s < 8; s++) begin
      carry_in[s] = level2_generate[s] | (level2_propagate[s] & level2_generate[s-4]);
    end
  end

  // CARRY FLAG
  // Both next values are formed before the carry into slice 7 arrives.
  logic load;
  logic flag_if_carry0;
  logic flag_if_carry1;

  assign load           = step & arith[7];
  assign flag_if_carry0 = rst_n & (load ? slice_generate[7] : flag);
  assign flag_if_carry1 = rst_n & (load ? (slice_generate[7] | slice_propagate[7]) : flag);

  always_ff @(posedge execute_clk) begin
    flag <= carry_in[7] ? flag_if_carry1 : flag_if_carry0;
  end

endmodule

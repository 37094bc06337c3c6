// State file of one slice, one leaf clock gate per entry.
module spa_state_file #(
  parameter int STATE_ENTRIES = 12
) (
  input  logic                           write_clk,
  input  logic                           scan_en,
  input  logic                           alu_write,
  input  logic [4:0]                     alu_entry,
  input  logic [7:0]                     alu_data,
  input  logic                           spill_write,
  input  logic [4:0]                     spill_entry,
  input  logic [7:0]                     spill_data,
  input  logic                           response_pending,  // delay line holds a read for this group
  input  logic                           response_valid,
  input  logic [4:0]                     response_entry,
  input  logic [7:0]                     response_data,
  output logic [STATE_ENTRIES-1:0][7:0]  entries,
  output logic                           spill_lost,
  output logic                           response_lost      // valid only with response_valid
);

  // COLLISIONS
  // The response valid arrives late, so it is applied outside this block.
  logic alu_in_range;
  logic response_in_range;

  assign alu_in_range      = alu_write & (alu_entry < 5'(STATE_ENTRIES));
  assign response_in_range = response_pending & (response_entry < 5'(STATE_ENTRIES));
  assign spill_lost        = alu_in_range & spill_write & (spill_entry == alu_entry);
  assign response_lost     = response_in_range & ((alu_write & (alu_entry == response_entry)) | (spill_write & (spill_entry == response_entry)));

  for (genvar e = 0; e < STATE_ENTRIES; e++) begin : g_entry

    // WRITE PRIORITY
    logic       alu_hit;
    logic       spill_hit;
    logic       response_match;
    logic       response_hit;
    logic       spill_take;
    logic       response_take;
    logic [7:0] write_data;

    assign alu_hit        = alu_write & (alu_entry == 5'(e));
    assign spill_hit      = spill_write & (spill_entry == 5'(e));
    assign response_match = response_pending & (response_entry == 5'(e));
    assign response_hit   = response_valid & response_match;
    assign spill_take     = spill_hit & ~alu_hit;
    assign response_take  = response_match & ~alu_hit & ~spill_hit;

    // Selects are one-hot and free of the late response valid, so the ALU byte
    // passes a single AND-OR level. The valid reaches the gate enable only.
    assign write_data = ({8{alu_hit}} & alu_data) | ({8{spill_take}} & spill_data) | ({8{response_take}} & response_data);

    // ENTRY
    // Contents survive a tile reset, so the enable carries no reset term.
    logic       entry_clk;
    logic [7:0] value;

    spa_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (alu_hit | spill_hit | response_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[e] = value;

  end

endmodule

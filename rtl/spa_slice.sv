// One 8-bit slice processor: operand read, ALU, shifter and comparator.
module spa_slice #(
  parameter int STATE_ENTRIES = 12
) (
  input  logic [28:0]                    instr,          // slice field without the reserved bit
  input  logic [STATE_ENTRIES-1:0][7:0]  entries,
  input  logic [9:0]                     cross_hold,     // {data[7:0], lt, eq}
  input  logic [4:0]                     data_code,      // tile field entry
  input  logic [4:0]                     address_code,   // tile field addr_entry
  input  logic                           carry_in,
  output logic                           slice_generate,
  output logic                           slice_propagate,
  output logic                           arith,
  output logic [1:0]                     cmode,
  output logic                           writes,
  output logic [4:0]                     dst,
  output logic [7:0]                     result,
  output logic [9:0]                     send,
  output logic [3:0]                     cross_source,
  output logic                           cross_load,
  output logic [7:0]                     data_byte,
  output logic [7:0]                     address_byte
);

  // INSTRUCTION FIELDS
  logic [3:0] op;
  logic [4:0] src_a;
  logic [4:0] src_b;
  logic [2:0] shamt;

  assign op           = instr[3:0];
  assign dst          = instr[8:4];
  assign src_a        = instr[13:9];
  assign src_b        = instr[18:14];
  assign cmode        = instr[20:19];
  assign cross_source = instr[24:21];
  assign cross_load   = instr[25];
  assign shamt        = instr[28:26];

  logic [7:0] cross_data;
  logic       cross_lt;
  logic       cross_eq;

  assign cross_data = cross_hold[9:2];
  assign cross_lt   = cross_hold[1];
  assign cross_eq   = cross_hold[0];

  // OPERAND READ
  logic [7:0] cross_flags;
  logic [7:0] operand_a;
  logic [7:0] operand_b;

  assign cross_flags = {6'b0, cross_lt, cross_eq};

  always_comb begin
    operand_a    = 8'h00;
    operand_b    = 8'h00;
    data_byte    = 8'h00;
    address_byte = 8'h00;
    for (int e = 0; e < STATE_ENTRIES; e++) begin
      operand_a    = operand_a    | ({8{src_a        == 5'(e)}} & entries[e]);
      operand_b    = operand_b    | ({8{src_b        == 5'(e)}} & entries[e]);
      data_byte    = data_byte    | ({8{data_code    == 5'(e)}} & entries[e]);
      address_byte = address_byte | ({8{address_code == 5'(e)}} & entries[e]);
    end
    operand_a    = operand_a    | ({8{src_a        == 5'd30}} & cross_flags) | ({8{src_a        == 5'd31}} & cross_data);
    operand_b    = operand_b    | ({8{src_b        == 5'd30}} & cross_flags) | ({8{src_b        == 5'd31}} & cross_data);
    data_byte    = data_byte    | ({8{data_code    == 5'd30}} & cross_flags) | ({8{data_code    == 5'd31}} & cross_data);
    address_byte = address_byte | ({8{address_code == 5'd30}} & cross_flags) | ({8{address_code == 5'd31}} & cross_data);
  end

  // OPERATION DECODE
  logic is_add;
  logic is_sub;
  logic is_cmp;
  logic is_shl;
  logic is_shr;
  logic invert_b;

  assign is_add   = op == 4'd1;
  assign is_sub   = op == 4'd2;
  assign is_shl   = op == 4'd6;
  assign is_shr   = op == 4'd7;
  assign is_cmp   = op == 4'd8;
  assign arith    = is_add | is_sub;
  assign writes   = (op != 4'd0) & (op < 4'd12);
  assign invert_b = is_sub | is_cmp;

  // BIT GENERATE AND PROPAGATE
  logic [7:0] adder_b;
  logic [7:0] bit_generate;
  logic [7:0] bit_propagate;

  assign adder_b       = operand_b ^ {8{invert_b}};
  assign bit_generate  = operand_a & adder_b;
  assign bit_propagate = operand_a ^ adder_b;

  // BYTE PREFIX
  // Kogge-Stone over the eight bits; prefix[i] covers bits i down to 0.
  logic [7:0] level1_generate;
  logic [7:0] level1_propagate;
  logic [7:0] level2_generate;
  logic [7:0] level2_propagate;
  logic [7:0] prefix_generate;
  logic [7:0] prefix_propagate;

  always_comb begin
    level1_generate  = bit_generate;
    level1_propagate = bit_propagate;
    for (int i = 1; i < 8; i++) begin
      level1_generate[i]  = bit_generate[i] | (bit_propagate[i] & bit_generate[i-1]);
      level1_propagate[i] = bit_propagate[i] & bit_propagate[i-1];
    end
    level2_generate  = level1_generate;
    level2_propagate = level1_propagate;
    for (int i = 2; i < 8; i++) begin
      level2_generate[i]  = level1_generate[i] | (level1_propagate[i] & level1_generate[i-2]);
      level2_propagate[i] = level1_propagate[i] & level1_propagate[i-2];
    end
    prefix_generate  = level2_generate;
    prefix_propagate = level2_propagate;
    for (int i = 4; i < 8; i++) begin
      prefix_generate[i]  = level2_generate[i] | (level2_propagate[i] & level2_generate[i-4]);
      prefix_propagate[i] = level2_propagate[i] & level2_propagate[i-4];
    end
  end

  assign slice_generate  = prefix_generate[7];
  assign slice_propagate = prefix_propagate[7];

  // CONDITIONAL SUMS
  logic [7:0] sum0;
  logic [7:0] sum1;

  assign sum0 = bit_propagate ^ {prefix_generate[6:0], 1'b0};
  assign sum1 = bit_propagate ^ ({prefix_generate[6:0], 1'b0} | {prefix_propagate[6:0], 1'b1});

  // COMPARE
  // With b inverted the slice carry out is a >= b and the propagate is a == b.
  logic chain;
  logic eq_local;
  logic lt_local;
  logic eq;
  logic lt;

  assign chain    = cmode == 2'd2;
  assign eq_local = slice_propagate;
  assign lt_local = ~(slice_generate | slice_propagate);
  assign eq       = eq_local & (~chain | cross_eq);
  assign lt       = lt_local | (chain & eq_local & cross_lt);

  // SHIFTER
  logic [15:0] left_shift;
  logic [15:0] right_shift;

  assign left_shift  = {8'h00, operand_a} << shamt;
  assign right_shift = {operand_a, 8'h00} >> shamt;

  // RESULT
  logic [7:0] logic_result;
  logic [7:0] result0;
  logic [7:0] result1;

  always_comb begin
    case (op)
      4'd3:    logic_result = operand_a & operand_b;
      4'd4:    logic_result = operand_a | operand_b;
      4'd5:    logic_result = operand_a ^ operand_b;
      4'd6:    logic_result = left_shift[7:0];
      4'd7:    logic_result = right_shift[15:8];
      4'd8:    logic_result = {6'b0, lt, eq};
      4'd9:    logic_result = operand_a;
      4'd10:   logic_result = ~operand_a;
      4'd11:   logic_result = cross_eq ? operand_a : operand_b;
      default: logic_result = 8'h00;
    endcase
  end

  // Both results are ready before the carry, so the carry drives the last mux only.
  assign result0 = arith ? sum0 : logic_result;
  assign result1 = arith ? sum1 : logic_result;
  assign result  = carry_in ? result1 : result0;

  // CROSSBAR SEND
  // The spill byte is carry-selected like the result to keep the crossbar path short.
  logic [7:0] shift_spill;
  logic       pass_result;
  logic [7:0] spill0;
  logic [7:0] spill1;
  logic [7:0] spill_byte;

  assign shift_spill = ({8{is_shl}} & left_shift[15:8]) | ({8{is_shr}} & right_shift[7:0]);
  assign pass_result = writes & ~is_shl & ~is_shr;
  assign spill0      = pass_result ? result0 : shift_spill;
  assign spill1      = pass_result ? result1 : shift_spill;
  assign spill_byte  = carry_in ? spill1 : spill0;

  assign send = {spill_byte, lt & is_cmp, eq & is_cmp};

endmodule

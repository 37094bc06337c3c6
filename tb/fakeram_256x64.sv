module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  // FAULTS
  // A run sets faults in one macro by plusargs that carry the macro's number,
  // its bit in the BIST fail field (16 + k for state bank k):
  //   +stuckN=ADDRESS,BIT,VALUE          the cell always reads VALUE
  //   +decoderN=ADDRESS,ROW              ADDRESS selects ROW instead of its own row
  //   +couplingN=AGGRESSOR,VICTIM,BIT    a write that takes the aggressor cell from 1
  //                                      to 0 sets the victim cell in the same column
  // The number is read from the instance name, which keeps its generate indices
  // in flattened netlists too.
  string       name;
  string       spec;
  int          number = -1;
  int          fields;
  logic        stuck = 1'b0;
  logic [7:0]  stuck_address = '0;
  int          stuck_bit = 0;
  int          stuck_value = 0;
  logic        decoder = 1'b0;
  logic [7:0]  decoder_address = '0;
  logic [7:0]  decoder_row = '0;
  logic        coupling = 1'b0;
  logic [7:0]  coupling_aggressor = '0;
  logic [7:0]  coupling_victim = '0;
  int          coupling_bit = 0;

  // digits that follow the first match of key, or -1
  function automatic int name_index(input string path, input string key);
    int value;
    value = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            value = ((value < 0) ? 0 : 10 * value) + int'(path[j] - "0");
          end else if (value >= 0) begin
            break;
          end
        end
        return value;
      end
    end
    return value;
  endfunction

  initial begin
    name = $sformatf("%m");
    if (name_index(name, "bank") >= 0) begin
      number = 16 + name_index(name, "bank");
    end

    if (number >= 0 && $value$plusargs($sformatf("stuck%0d=%%s", number), spec)) begin
      fields = $sscanf(spec, "%d,%d,%d", stuck_address, stuck_bit, stuck_value);
      if (fields != 3 || stuck_bit < 0 || stuck_bit > 63 || stuck_value < 0 || stuck_value > 1) begin
        $error("stuck%0d=%s is not ADDRESS,BIT,VALUE", number, spec);
      end
      stuck = 1'b1;
      $display("%s: macro %0d, address %0d bit %0d stuck at %0d", name, number, stuck_address, stuck_bit,
               stuck_value);
    end

    if (number >= 0 && $value$plusargs($sformatf("decoder%0d=%%s", number), spec)) begin
      fields = $sscanf(spec, "%d,%d", decoder_address, decoder_row);
      if (fields != 2 || decoder_address == decoder_row) begin
        $error("decoder%0d=%s is not ADDRESS,ROW of two rows", number, spec);
      end
      decoder = 1'b1;
      $display("%s: macro %0d, address %0d selects row %0d", name, number, decoder_address, decoder_row);
    end

    if (number >= 0 && $value$plusargs($sformatf("coupling%0d=%%s", number), spec)) begin
      fields = $sscanf(spec, "%d,%d,%d", coupling_aggressor, coupling_victim, coupling_bit);
      if (fields != 3 || coupling_aggressor == coupling_victim || coupling_bit < 0 || coupling_bit > 63) begin
        $error("coupling%0d=%s is not AGGRESSOR,VICTIM,BIT of two rows", number, spec);
      end
      coupling = 1'b1;
      $display("%s: macro %0d, a fall of address %0d bit %0d sets address %0d", name, number,
               coupling_aggressor, coupling_bit, coupling_victim);
    end
  end

  function automatic logic [7:0] row(input logic [7:0] address);
    return (decoder && address == decoder_address) ? decoder_row : address;
  endfunction

  function automatic logic [63:0] cells(input logic [7:0] word_row);
    logic [63:0] word;
    word = memory[word_row];
    if (stuck && word_row == stuck_address) begin
      word[stuck_bit] = 1'(stuck_value);
    end
    return word;
  endfunction

  // Without ce_in the output is scrambled, so that nothing can rely on a held read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[row(addr_in)] <= wd_in;
        if (coupling && row(addr_in) == coupling_aggressor && memory[coupling_aggressor][coupling_bit]
            && !wd_in[coupling_bit]) begin
          memory[coupling_victim][coupling_bit] <= 1'b1;
        end
      end
      rd_out <= cells(row(addr_in));
    end else begin
      rd_out <= {32{2'b10}};
    end
  end

endmodule

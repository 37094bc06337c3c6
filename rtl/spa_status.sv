// Status register with its sticky flags.
module spa_status (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // STICKY EVENTS
  input  logic        status_clear,
  input  logic        flag_spill_collision,
  input  logic        flag_bank_collision,
  input  logic        flag_write_collision,
  input  logic        vector_drop,
  input  logic        flag_neighbour_drop,
  input  logic        link_reset_seen,

  // LIVE BITS
  input  logic        seq_running,
  input  logic        access_pending,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  input  logic [7:0]  seq_pc,

  output logic [63:0] status_word
);

  logic [6:0] sticky;                     // status bits 10:4
  logic [6:0] sticky_set;

  // STICKY FLAGS
  // A flag that is raised in the cycle of a STATUS_CLEAR stays set.
  assign sticky_set = {link_reset_seen,
                       1'b0,
                       flag_neighbour_drop,
                       vector_drop,
                       flag_write_collision,
                       flag_bank_collision,
                       flag_spill_collision};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sticky <= 7'b0100000;
    end else if (status_clear) begin
      sticky <= sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // STATUS WORD
  assign status_word = {12'd0,
                        bist_fail[19:16],
                        bist_fail[15:0],
                        8'd0,
                        seq_pc,
                        5'd0,
                        sticky,
                        |bist_fail,
                        bist_done,
                        access_pending,
                        seq_running};

endmodule

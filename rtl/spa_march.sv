// March C- sequence over 256 words, one access per cycle.
module spa_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  output logic       op_valid,
  output logic       op_write,
  output logic [7:0] op_addr,
  output logic       write_value,   // data bit of every write of the current element
  output logic       expect_value,  // data bit that every read of the current element expects
  output logic       busy,
  output logic       done
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       active_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;             // write half of a read-write element
  logic [1:0] drain_q;
  logic       done_q;

  logic       paired;
  logic       descending;
  logic       word_end;
  logic       element_end;
  logic       march_clk;

  assign paired = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign word_end = ~paired | second_q;
  assign element_end = word_end & (count_q == 8'd255);

  spa_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | active_q | (drain_q != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  // SEQUENCE
  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      element_q <= 3'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      element_q <= 3'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
    end else if (active_q) begin
      second_q <= paired & ~second_q;
      if (word_end) begin
        count_q <= count_q + 8'd1;
      end
      if (element_end) begin
        element_q <= element_q + 3'd1;
        active_q <= (element_q != LAST_ELEMENT);
      end
    end
  end

  // DRAIN AND DONE
  // Busy stays high for three cycles after the last access, so that the last
  // compare has reached its fail flag before done is raised.
  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      drain_q <= 2'd0;
      done_q <= 1'b0;
    end else if (start) begin
      drain_q <= 2'd0;
      done_q <= 1'b0;
    end else if (active_q & element_end & (element_q == LAST_ELEMENT)) begin
      drain_q <= 2'd3;
    end else if (drain_q != 2'd0) begin
      drain_q <= drain_q - 2'd1;
      done_q <= (drain_q == 2'd1);
    end
  end

  // ACCESS
  assign op_valid = active_q;
  assign op_write = active_q & ((element_q == 3'd0) | second_q);
  assign op_addr = descending ? ~count_q : count_q;
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign expect_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign busy = active_q | (drain_q != 2'd0);
  assign done = done_q;

endmodule

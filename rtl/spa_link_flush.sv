// Flush handshake that restarts both link FIFOs together after a reset of either domain.
module spa_link_flush (
  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_running,         // core ends of both FIFOs in use
  output logic core_clear,           // hold the core pointers at 0
  output logic link_reset_seen,      // link domain in reset, in core_clk

  // LINK SIDE
  input  logic link_clk,
  input  logic link_reset_n,
  input  logic link_packet_open,     // an output packet is half sent
  input  logic core_pin_seen_n,      // core_rst_n pin in link_clk, asserted at once
  output logic link_port_open,       // link_in_ready may rise
  output logic link_running,         // link ends of both FIFOs in use
  output logic link_running_next,
  output logic link_clear,           // hold the link pointers at 0
  output logic core_running_seen     // core side running, in link_clk
);

  // The core side requests, the link side acknowledges, four phases. A reset starts
  // a handshake from the running state and never cuts one in progress. Each signal
  // that crosses is a state bit of its own.
  localparam logic [2:0] CORE_RUN     = 3'b100;  // {run, request, clear}
  localparam logic [2:0] CORE_REQUEST = 3'b010;
  localparam logic [2:0] CORE_CLEAR   = 3'b011;
  localparam logic [2:0] CORE_DONE    = 3'b000;

  localparam logic [2:0] LINK_RUN     = 3'b001;  // {acknowledge, need, run}
  localparam logic [2:0] LINK_STOP    = 3'b010;
  localparam logic [2:0] LINK_CLEAR   = 3'b000;
  localparam logic [2:0] LINK_ACK     = 3'b100;

  logic [2:0] core_state;
  logic [2:0] core_state_next;
  logic [2:0] link_state;
  logic [2:0] link_state_next;
  logic       core_request;
  logic       link_acknowledge;
  logic       link_need;
  logic       request_seen;
  logic       acknowledge_seen;
  logic       need_seen;
  logic       link_reset_n_seen;
  logic       core_stop_wait;

  assign core_running     = core_state[2];
  assign core_request     = core_state[1];
  assign link_acknowledge = link_state[2];
  assign link_need        = link_state[1];
  assign link_running     = link_state[0];

  // SYNCHRONIZERS
  // No reset, so that each side follows the other through its own reset.
  spa_sync u_request (
    .clk   (link_clk),
    .rst_n (1'b1),
    .d     (core_request),
    .q     (request_seen)
  );

  spa_sync u_core_running (
    .clk   (link_clk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_seen)
  );

  spa_sync u_acknowledge (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_acknowledge),
    .q     (acknowledge_seen)
  );

  spa_sync u_need (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_need),
    .q     (need_seen)
  );

  spa_sync u_link_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_reset_n),
    .q     (link_reset_n_seen)
  );

  assign link_reset_seen = !link_reset_n_seen;

  // CORE STATE
  // The state has no reset, so power-up can leave any code. While the core reset is
  // held, DONE goes back to REQUEST once the acknowledge has fallen, so that every
  // core reset, power-up included, ends with a whole handshake in which the link side
  // cleared its pointers. Waiting for the fall keeps a stale acknowledge from being
  // taken. The four codes outside the states go to REQUEST.
  always_comb begin
    case (core_state)
      CORE_RUN:     core_state_next = (!core_rst_n || need_seen) ? CORE_REQUEST : CORE_RUN;
      CORE_REQUEST: core_state_next = acknowledge_seen ? CORE_CLEAR : CORE_REQUEST;
      CORE_CLEAR:   core_state_next = CORE_DONE;
      CORE_DONE:    core_state_next = acknowledge_seen ? CORE_DONE : (core_rst_n ? CORE_RUN : CORE_REQUEST);
      default:      core_state_next = CORE_REQUEST;
    endcase
  end

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
  end

  // The pointers reach 0 one cycle before the request falls, so that the link side
  // sees them settled when it sees the request low.
  assign core_clear = (core_state == CORE_REQUEST && acknowledge_seen) || core_state == CORE_CLEAR || core_state == CORE_DONE;

  // LINK STATE
  always_comb begin
    case (link_state)
      LINK_RUN:   link_state_next = (!link_reset_n || request_seen) ? LINK_STOP : LINK_RUN;
      LINK_STOP:  link_state_next = (request_seen && !link_packet_open) ? LINK_CLEAR : LINK_STOP;
      LINK_CLEAR: link_state_next = LINK_ACK;
      LINK_ACK:   link_state_next = (!request_seen && link_reset_n) ? LINK_RUN : LINK_ACK;
      default:    link_state_next = LINK_STOP;
    endcase
  end

  always_ff @(posedge link_clk) begin
    link_state <= link_state_next;
  end

  assign link_running_next = link_state_next == LINK_RUN;
  assign link_clear = (link_state == LINK_STOP && request_seen && !link_packet_open) || link_state == LINK_CLEAR || link_state == LINK_ACK;

  // LINK PORT
  // A core reset pulse can end before the link side sees the core side stop, and
  // the handshake alone would then leave the port open for a beat that the flush
  // drops. The port stays closed after either reset until the core side is seen
  // out of the running state. The handshake keeps it closed from there on.
  always_ff @(posedge link_clk) begin
    if (!core_pin_seen_n || !link_reset_n) begin
      core_stop_wait <= 1'b1;
    end else if (!core_running_seen) begin
      core_stop_wait <= 1'b0;
    end
  end

  assign link_port_open = core_pin_seen_n && link_reset_n && !core_stop_wait;

endmodule

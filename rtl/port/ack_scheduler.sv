// Pending ACK request of one port and its hand-off to the transmit side.
module ack_scheduler import toe_pkg::*; (
  input  logic         clk,            // eng_clk
  input  logic         rst,
  input  logic         crossing_hold,  // transmit side or its crossing in reset

  input  logic         ack_valid,
  input  ack_request_t ack_request,
  output logic         ack_full,

  input  logic         transmit_wants, // transmit side idle, from tx_clk
  output logic         handoff_valid,
  input  logic         handoff_ready,
  output ack_request_t handoff_request,
  output logic         urgent_waiting  // to tx_clk, for the one-block rule
);

  // The table holds one request. An urgent one moves on into the crossing
  // register as soon as that is free and waits there for the frame being
  // sent; a non-urgent one moves on only when the transmit side is idle, so
  // until then it can still be replaced or displaced.
  ack_request_t pending;
  logic         pending_valid;
  logic         handoff, same_connection, accept, merged_urgent;

  assign handoff_valid   = pending_valid && (pending.urgent || transmit_wants);
  assign handoff         = handoff_valid && handoff_ready;
  assign handoff_request = pending;

  // REPLACEMENT RULES
  // Free slot: taken. Urgent request: always taken, displacing what waits.
  // Non-urgent request: replaces the entry of its own connection, which
  // keeps an urgent mark. A non-urgent request for another connection finds
  // ack_full set and is not sent.
  assign same_connection = pending.conn == ack_request.conn;
  assign accept = ack_valid &&
                  (!pending_valid || handoff || ack_request.urgent || same_connection);
  assign merged_urgent = ack_request.urgent ||
                         (pending_valid && !handoff && same_connection && pending.urgent);

  always_ff @(posedge clk) begin
    if (accept) begin
      pending        <= ack_request;
      pending.urgent <= merged_urgent;
    end

    if (rst)          pending_valid <= 1'b0;
    else if (accept)  pending_valid <= 1'b1;
    else if (handoff) pending_valid <= 1'b0;
  end

  // A flop, since it crosses to tx_clk. It follows the entry's next state,
  // so it falls at the same edge as the hand-off of that entry.
  always_ff @(posedge clk) begin
    if (rst)         urgent_waiting <= 1'b0;
    else if (accept) urgent_waiting <= merged_urgent;
    else             urgent_waiting <= pending_valid && !handoff && pending.urgent;
  end

  assign ack_full = rst || crossing_hold || pending_valid;

endmodule

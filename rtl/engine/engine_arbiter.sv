// Port arbiter: one request a slot, round robin over four summary queues and the event queue.
module engine_arbiter
  import toe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   slot_start,      // first cycle of a slot, engine ready
  input  logic [GROUP_PORTS-1:0] summary_valid,
  output logic [GROUP_PORTS-1:0] summary_ready,
  input  logic                   event_valid,
  input  event_op_e              event_op,
  input  logic                   verdict_almost_full,
  input  logic                   hold,            // reset walk, no queue served
  output logic                   event_ready,
  output logic                   grant,
  output logic [1:0]             grant_kind,      // 0 segment, 1 event, 2 sweep
  output logic [1:0]             grant_port,
  output logic [CONN_W-1:0]      sweep_conn
);

  localparam int QUEUES = GROUP_PORTS + 1;   // event queue last

  logic [2:0]        last_served;
  logic              hold_lookup;             // install or remove in flight
  logic [QUEUES-1:0] eligible;
  logic [2:0]        pick;
  logic              found;

  // A release is served while the verdict queue is almost full, because the
  // mover drains no verdict until its release is taken. It adds at most one
  // EVC_FAILED record.
  assign eligible = {event_valid && (!verdict_almost_full || event_op == EV_RELEASE), summary_valid};

  // ROUND ROBIN
  // The queues are rotated so that the one after the last served is first,
  // and the first eligible one is taken. All arithmetic stays in four bits.
  logic [QUEUES-1:0] rotated;
  logic [3:0]        position;

  always_comb begin
    rotated  = '0;
    for (int k = 0; k < QUEUES; k++)
      for (int base = 0; base < QUEUES; base++)
        if (last_served == 3'(base)) rotated[k] = eligible[(base + 1 + k) % QUEUES];
    found    = |rotated;
    position = 4'(last_served) + 4'd1;
    for (int k = QUEUES - 1; k >= 0; k--)
      if (rotated[k]) position = 4'(last_served) + 4'(k + 1);
    pick = position >= 4'(QUEUES) ? 3'(position - 4'(QUEUES)) : 3'(position);
  end

  // GRANT
  // The choice is registered every cycle and used in the first cycle of the
  // slot, where the chosen queue is checked once more. The slot after an
  // install or remove serves no queue and runs a sweep step, so the next
  // lookup reads the hash tables after the slot write.
  logic [2:0] pick_held;
  logic       found_held;
  logic       serve;

  always_ff @(posedge clk) begin
    pick_held  <= pick;
    found_held <= found;
  end

  assign serve       = slot_start && found_held && eligible[pick_held] && !hold_lookup && !hold;
  assign grant       = slot_start;
  assign grant_kind  = !serve ? 2'd2 : (pick_held == 3'(GROUP_PORTS)) ? 2'd1 : 2'd0;
  assign grant_port  = pick_held[1:0];
  assign event_ready = serve && pick_held == 3'(GROUP_PORTS);

  // The port takes its summary in the cycle after the grant, so that no path
  // runs from a port to the arbiter and back in one cycle. The summary stays
  // on show until then, and the next grant is a slot away.
  logic [GROUP_PORTS-1:0] ready_held;

  always_ff @(posedge clk)
    for (int port = 0; port < GROUP_PORTS; port++)
      ready_held[port] <= !rst && serve && pick_held == 3'(port);

  assign summary_ready = rst ? '0 : ready_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 3'(QUEUES - 1);
      hold_lookup <= 1'b0;
      sweep_conn  <= '0;
    end else if (slot_start) begin
      if (serve) last_served <= pick_held;
      hold_lookup <= event_ready && (event_op == EV_INSTALL || event_op == EV_REMOVE);
      if (!serve && !hold) sweep_conn <= sweep_conn + 1'b1;
    end
  end

endmodule

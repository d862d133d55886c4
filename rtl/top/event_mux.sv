// Merges register-bus events, host credits and mover releases for one group.
module event_mux import toe_pkg::*; #(
  parameter bit GROUP = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        register_valid,
  output logic        register_ready,
  input  event_t      register_event,

  input  logic        credit_valid,
  output logic        credit_ready,
  input  credit_t     credit,

  input  logic        release_valid,
  output logic        release_ready,
  input  logic [10:0] release_conn,

  output logic        event_valid,
  input  logic        event_ready,
  output event_t      event_out
);

  // SOURCE SELECT
  // Releases go first because an index cannot be reused until its release
  // lands. A credit for the other group is not ours and stays unserved.
  logic credit_ours;
  event_t credit_event, release_event;

  assign credit_ours = credit_valid && credit.cid[CID_W-1] == GROUP;

  always_comb begin
    credit_event = '0;
    credit_event.op = EV_CREDIT;
    credit_event.conn = credit.cid[10:0];
    credit_event.window_edge = credit.window_edge;
    credit_event.snd_nxt = credit.snd_nxt;
    credit_event.window_update = credit.window_update;

    release_event = '0;
    release_event.op = EV_RELEASE;
    release_event.conn = release_conn;
  end

  // HOLDING STAGE
  // The chosen event waits in a two-entry register stage, so the engine's
  // ready reaches only that stage and each source's ready is one flop gated
  // by the choice. The stage takes one event a cycle, as before.
  logic   take_ready, chosen_valid, held_valid;
  event_t chosen;

  always_comb begin
    chosen_valid = !rst && (release_valid || credit_ours || register_valid);
    if (release_valid)    chosen = release_event;
    else if (credit_ours) chosen = credit_event;
    else                  chosen = register_event;
  end

  skid_reg #(.WIDTH($bits(event_t))) holding (
    .clk, .rst,
    .in_valid(chosen_valid), .in_ready(take_ready), .in_data(chosen),
    .out_valid(held_valid), .out_ready(event_ready), .out_data(event_out)
  );

  assign event_valid    = !rst && held_valid;
  assign release_ready  = !rst && take_ready;
  assign credit_ready   = !rst && take_ready && !release_valid && credit_ours;
  assign register_ready = !rst && take_ready && !release_valid && !credit_ours;

endmodule

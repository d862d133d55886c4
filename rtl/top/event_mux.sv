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

  always_comb begin
    event_valid = !rst && (release_valid || credit_ours || register_valid);
    if (release_valid)    event_out = release_event;
    else if (credit_ours) event_out = credit_event;
    else                  event_out = register_event;
  end

  assign release_ready  = !rst && event_ready;
  assign credit_ready   = !rst && event_ready && !release_valid && credit_ours;
  assign register_ready = !rst && event_ready && !release_valid && !credit_ours;

endmodule

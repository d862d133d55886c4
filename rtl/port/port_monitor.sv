// Receive clock watch and reset sequencing of the receive domain.
module port_monitor #(
  parameter int LOSS_CYCLES   = 90,    // 1 us of eng_clk at 90 MHz
  parameter int SETTLE_CYCLES = 32
) (
  input  logic clk,                    // eng_clk
  input  logic rx_soft_reset,
  input  logic heartbeat,              // rx_clk divided by eight, asynchronous
  output logic port_up,
  output logic rx_reset_request        // hold the receive domain in reset
);

  localparam int QUIET_W = $clog2(LOSS_CYCLES + 1);
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);

  // The sequence starts from its configuration values, port down and the
  // receive domain in reset, and an eng_clk reset leaves it alone. The
  // receive domain and the frames it commits do not depend on the engine,
  // so frames that arrive during an eng_clk reset are kept for it.
  /* verilator lint_off PROCASSINIT */
  logic                beat_seen = 1'b0;
  logic [QUIET_W-1:0]  quiet = '0;
  logic [SETTLE_W-1:0] settle = '0;
  logic                up = 1'b0;
  logic                hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign port_up          = up;
  assign rx_reset_request = hold;

  // ACTIVITY
  // The heartbeat changes every four receive clocks, so a running RXC shows
  // a change within a few eng_clk cycles.
  logic beat, lost, running;

  sync_bits beat_sync (.clk, .d(heartbeat), .q(beat));

  always_ff @(posedge clk) begin
    beat_seen <= beat;
    if (beat != beat_seen)                    quiet <= '0;
    else if (quiet != QUIET_W'(LOSS_CYCLES))  quiet <= quiet + 1'b1;
  end

  assign lost    = quiet == QUIET_W'(LOSS_CYCLES);
  assign running = quiet < QUIET_W'(16);

  // RESET SEQUENCE
  // A lost clock or a soft reset keeps the committed frames, which the
  // engine goes on serving. The receive domain is released once RXC has
  // run long enough for its synchronous reset to have been applied.
  always_ff @(posedge clk) begin
    if (up) begin
      if (lost || rx_soft_reset) begin
        up     <= 1'b0;
        hold   <= 1'b1;
        settle <= '0;
      end
    end else begin
      if (!running || rx_soft_reset)                  settle <= '0;
      else if (settle != SETTLE_W'(SETTLE_CYCLES))    settle <= settle + 1'b1;

      if (settle == SETTLE_W'(SETTLE_CYCLES) && running && !rx_soft_reset) begin
        up   <= 1'b1;
        hold <= 1'b0;
      end
    end
  end

endmodule

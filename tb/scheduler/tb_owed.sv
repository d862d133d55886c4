// Displacement reports into an idle group engine, whose slots are then all sweep slots.
module tb_owed;
  import toe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_CYCLES = 24 * CONNS * SLOT_CYCLES;   // about 12 to 24 passes
  localparam int DRAIN_CYCLES  = (4 * CONNS + 4) * SLOT_CYCLES;
  localparam int RESET_CYCLES  = 20;

  // CLOCK
  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;
  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic [3:0]                 summary_ready, ack_valid, ack_displaced;
  summary_t                   summary [4];
  event_t                     event_in;
  logic                       event_ready, verdict_valid, removal_idle;
  verdict_t                   verdict;
  ack_request_t               ack_request;
  logic [10:0]                ack_displaced_conn [4];
  logic                       read_row_valid, read_valid;
  logic [LIST_ROW_W-1:0]      read_row_index;
  interval_t [LIST_LANES-1:0] read_row;
  context_t                   read_context;
  logic                       trace_valid, trace_ack_full, trace_owed;
  logic [1:0]                 trace_kind, trace_port;
  logic [10:0]                trace_conn;

  initial begin
    for (int port = 0; port < 4; port++) summary[port] = '0;
    event_in = '0;
  end

  group_engine dut (
    .clk, .rst,
    .summary_valid(4'd0), .summary, .summary_ready,
    .event_valid(1'b0), .event_in, .event_ready,
    .verdict_valid, .verdict, .verdict_almost_full(1'b0),
    .ack_valid, .ack_request, .ack_full(4'd0),
    .ack_displaced, .ack_displaced_conn,
    .drain_idle(1'b1), .removal_held(4'd0), .removal_idle,
    .read_row_valid, .read_row_index, .read_row, .read_context, .read_valid,
    .trace_valid, .trace_kind, .trace_port, .trace_conn, .trace_ack_full, .trace_owed
  );

  // RESETS AND REPORTS
  // Reports come at most one a slot, as the engine makes one request a slot,
  // at any offset in the slot. Sparse and dense stretches alternate, so that
  // both the owed register and the owed passes are used. One eng_clk reset
  // falls in mid-traffic, and a report comes in the first cycle after it.
  int unsigned seed = 1;
  int unsigned reports = 0;
  int unsigned gap = 0, stretch = 0;
  bit          dense = 1'b0, release_now;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always @(posedge clk) begin
    cycle++;
    ack_displaced <= '0;
    for (int port = 0; port < 4; port++) ack_displaced_conn[port] <= '0;

    release_now = cycle == RESET_CYCLES || cycle == REPORT_CYCLES / 2 + RESET_CYCLES;
    if (release_now) rst <= 1'b0;
    if (cycle == REPORT_CYCLES / 2) rst <= 1'b1;

    if (stretch == 0) begin
      dense   = $urandom_range(0, 3) == 0;
      stretch = dense ? 1000 : 40000;
    end else stretch--;
    if (gap > 0) gap--;

    if (cycle < REPORT_CYCLES && gap == 0 &&
        (release_now && cycle > RESET_CYCLES || !rst && $urandom_range(0, dense ? 2 : 2000) == 0)) begin
      automatic int port = $urandom_range(0, 3);
      ack_displaced[port]      <= 1'b1;
      ack_displaced_conn[port] <= 11'($urandom_range(0, CONNS - 1));
      gap = SLOT_CYCLES - 1 + $urandom_range(0, 3);
      reports++;
    end
  end

  // CHECKS
  // The engine's own check follows every taken report to an owed step. Here
  // a report taken in the cycle of a grant that serves the owed register must
  // replace the served index, and no request may come, since no connection
  // is valid.
  int unsigned taken = 0, in_grant = 0, in_serving = 0, stored = 0, armed = 0;
  int unsigned sweeps = 0, owed_steps = 0;
  logic              serving_report = 1'b0;
  logic [CONN_W-1:0] serving_conn;

  always @(posedge clk)
    if (!rst) begin
      if (serving_report && !(dut.owed_pending && dut.owed_conn == serving_conn))
        $fatal(1, "tb_owed: conn %0d, taken in a grant that served the register, was not stored",
               serving_conn);
      serving_report <= dut.displaced && dut.sweep_slot && dut.owed_turn;
      serving_conn   <= dut.displaced_conn;

      if (dut.displaced) begin
        taken++;
        if (dut.sweep_slot) in_grant++;
        if (dut.sweep_slot && dut.owed_turn) in_serving++;
        if (!dut.owed_pending || dut.sweep_slot && dut.owed_turn) stored++;
        else armed++;
      end

      if (trace_valid && trace_kind == 2'd2) begin
        sweeps++;
        if (trace_owed) owed_steps++;
      end

      if (ack_valid != '0) $fatal(1, "tb_owed: ACK request with no valid connection");
    end else
      serving_report <= 1'b0;

  // END OF RUN
  // Every report left must be served within the engine check's bound, and
  // each case must have come up.
  initial begin
    wait (cycle >= REPORT_CYCLES + DRAIN_CYCLES);
    $display("REPORTS: %0d sent, %0d taken, %0d in a sweep grant cycle (%0d serving the register), %0d stored, %0d arming a pass",
             reports, taken, in_grant, in_serving, stored, armed);
    if (dut.owed_since.num() != 0)
      $fatal(1, "tb_owed: %0d reported indices never served", dut.owed_since.num());
    if (in_serving < 3 || armed < 20 || stored < 50)
      $fatal(1, "tb_owed: too few reports in a serving grant (%0d of 3), arming a pass (%0d of 20) or stored (%0d of 50)",
             in_serving, armed, stored);
    $display("PASS seed %0d, %0s, %0d cycles, %0d sweep steps, %0d owed steps",
             seed, WAN ? "WAN" : "storage", cycle, sweeps, owed_steps);
    $finish;
  end

endmodule

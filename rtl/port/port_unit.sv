// One RGMII port: receive MAC, parser and frame store, ACK scheduler and transmit MAC.
module port_unit import toe_pkg::*; #(
  parameter int PORT = 0,
  parameter int LOSS_CYCLES = 90             // 1 us of eng_clk
) (
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,

  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         eng_clk,
  input  logic         eng_rst,
  input  logic         rx_soft_reset,
  input  logic [47:0]  local_mac,

  output logic         summary_valid,
  output summary_t     summary,
  input  logic         summary_ready,
  input  logic         fifo_read_enable,
  input  logic [8:0]   fifo_read_address,
  output logic [71:0]  fifo_read_data,
  input  logic [9:0]   release_pointer,
  input  logic         frame_verdict,     // verdict of a taken frame
  output logic         summary_request,   // summary words due, mover reads held off

  input  logic         ack_valid,         // head word now, SACK word next cycle
  input  ack_word_t    ack_word,
  input  logic         ack_urgent,
  output logic         ack_full,
  output logic         ack_displaced,     // a request left the table unsent
  output logic [10:0]  ack_displaced_conn,
  input  logic [10:0]  removal_conn,
  output logic         removal_held,      // a request of removal_conn is in the scheduler
  input  logic         control_valid,
  output logic         control_ready,
  input  logic [71:0]  control_word,

  output logic         port_up,
  output logic [8:0]   rx_frames,
  output logic [8:0]   rx_dropped,
  output logic [8:0]   rx_bad_fcs,
  output logic [8:0]   rx_bad_sum,
  output logic [8:0]   tx_acks
);

  // RECEIVE CLOCK AND RESET
  // The receive domain takes its reset through a plain two-flop synchronizer,
  // so the reset asserts and releases on RXC and never cuts a write in half.
  // While RXC is stopped nothing moves. When it returns, the reset is applied
  // at the third edge, and a frame cut off by the stop cannot commit before
  // then: its end is seen at the first edge at the earliest, and the commit
  // comes two edges after the end and is gated by the reset.
  logic       rx_clk;
  logic       rx_reset_request;
  // The receive reset holds from configuration, so the MAC never runs on the
  // first RXC edges before the request has crossed.
  logic       rx_reset_first;
  /* verilator lint_off PROCASSINIT */
  logic       rx_rst_mac = 1'b1, rx_rst_parser = 1'b1, rx_rst = 1'b1;
  logic [2:0] heartbeat = '0;
  /* verilator lint_on PROCASSINIT */

  assign rx_clk = rgmii_rxc;

  sync_bits #(.STAGES(1), .INIT(1'b1)) rx_reset_sync (
    .clk(rx_clk), .d(rx_reset_request), .q(rx_reset_first));

  // The second stage is copied for the MAC, the parser and the store, which
  // are placed apart. Every copy takes the same first stage, so all three
  // apply and release the reset at the same edge.
  (* keep *) always_ff @(posedge rx_clk) begin
    rx_rst_mac    <= rx_reset_first;
    rx_rst_parser <= rx_reset_first;
    rx_rst        <= rx_reset_first;
  end

  always_ff @(posedge rx_clk)
    heartbeat <= heartbeat + 1'b1;

  port_monitor #(.LOSS_CYCLES(LOSS_CYCLES)) monitor (
    .clk(eng_clk),
    .rx_soft_reset,
    .heartbeat(heartbeat[2]),
    .port_up,
    .rx_reset_request);

  // RECEIVE PATH
  logic       rx_dv, rx_er;
  logic [7:0] rx_data;
  logic       frame_start, byte_valid, frame_end, fcs_bad, length_bad, refused;
  logic [7:0] byte_data;
  logic       store_busy;
  summary_t   frame_summary;
  logic [3:0] early_ready;
  logic       class_valid, class_tcp;
  logic       committed, dropped, bad_fcs, bad_sum;

  rgmii_rx receive_pins (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .rx_dv, .rx_er, .rx_data);

  mac_rx receive_mac (
    .clk(rx_clk), .rst(rx_rst_mac),
    .rx_dv, .rx_er, .rx_data,
    .accept(!store_busy),
    .frame_start, .byte_valid, .byte_data,
    .frame_end, .fcs_bad, .length_bad, .refused);

  frame_parser parser (
    .clk(rx_clk), .rst(rx_rst_parser),
    .frame_start, .byte_valid, .byte_data, .frame_end,
    .summary(frame_summary), .early_ready, .class_valid, .class_tcp);

  port_fifo store (
    .rx_clk, .rx_rst,
    .frame_start, .byte_valid, .byte_data,
    .frame_end, .fcs_bad, .length_bad,
    .frame_summary, .early_ready, .class_valid, .class_tcp,
    .busy(store_busy),
    .committed, .dropped, .bad_fcs, .bad_sum,
    .eng_clk, .eng_rst,
    .summary_valid, .summary, .summary_ready,
    .fifo_read_enable, .fifo_read_address, .fifo_read_data,
    .release_pointer, .frame_verdict, .summary_request);

  // TRANSMIT CROSSINGS
  logic         eng_hold, tx_hold, eng_clear, tx_clear;
  logic         transmit_wants, transmit_wants_at_eng;
  logic         urgent_waiting, urgent_waiting_at_tx;
  logic [47:0]  local_mac_at_tx;
  logic         handoff_valid, handoff_ready;
  ack_request_t handoff_request, request;
  logic         request_valid, request_taken;
  logic         control_frame_ready, control_pop, control_taken;
  logic [67:0]  control_queued;

  crossing_reset crossing (
    .eng_clk, .eng_rst, .eng_hold, .eng_clear,
    .tx_clk, .tx_rst, .tx_hold, .tx_clear);

  ack_scheduler #(.GROUP_PORT(2'(PORT % GROUP_PORTS))) scheduler (
    .clk(eng_clk), .rst(eng_rst),
    .crossing_hold(eng_hold),
    .ack_valid, .ack_word, .ack_urgent, .ack_full,
    .transmit_wants(transmit_wants_at_eng),
    .handoff_valid, .handoff_ready, .handoff_request,
    .urgent_waiting,
    .displaced_valid(ack_displaced), .displaced_conn(ack_displaced_conn),
    .removal_conn, .removal_held);

  // The scheduler holds the fields ahead of the SACK blocks still from the
  // cycle before a hand-off until the crossing register is free again, so
  // only port, urgent and the blocks pass through the crossing register.
  // Only an eng_clk reset clears it, so a request waiting there through a
  // tx_clk reset is sent afterwards.
  logic [1:0]                 crossed_port;
  logic                       crossed_urgent;
  sack_block_t [SACK_MAX-1:0] crossed_sack;

  handshake_reg #(.WIDTH(3 + $bits(crossed_sack))) request_crossing (
    .src_clk(eng_clk), .src_rst(eng_clear),
    .src_valid(handoff_valid), .src_ready(handoff_ready),
    .src_data({handoff_request.port, handoff_request.urgent, handoff_request.sack}),
    .dst_clk(tx_clk), .dst_rst(tx_clear),
    .dst_valid(request_valid), .dst_ready(request_taken),
    .dst_data({crossed_port, crossed_urgent, crossed_sack}));

  always_comb begin
    request        = handoff_request;
    request.port   = crossed_port;
    request.urgent = crossed_urgent;
    request.sack   = crossed_sack;
  end

  sync_bits want_sync (.clk(eng_clk), .d(transmit_wants), .q(transmit_wants_at_eng));

  // Quasi-static: local_mac changes only while the port is idle
  sync_bits #(.WIDTH(49)) transmit_sync (
    .clk(tx_clk), .d({urgent_waiting, local_mac}), .q({urgent_waiting_at_tx, local_mac_at_tx}));

  control_queue control (
    .eng_clk, .eng_rst, .eng_hold,
    .control_valid, .control_ready, .control_word,
    .tx_clk, .tx_hold,
    .frame_ready(control_frame_ready), .word(control_queued),
    .pop(control_pop), .taken(control_taken));

  // TRANSMIT PATH
  logic       tx_en, ack_started;
  logic [7:0] tx_data;

  ack_transmit transmit (
    .clk(tx_clk), .rst(tx_rst),
    .request_valid, .request, .request_taken,
    .wants(transmit_wants),
    .urgent_waiting(urgent_waiting_at_tx),
    .local_mac(local_mac_at_tx),
    .control_ready(control_frame_ready), .control_hold(tx_hold), .control_word(control_queued),
    .control_pop, .control_taken,
    .ack_started, .tx_en, .tx_data);

  rgmii_tx transmit_pins (
    .clk(tx_clk), .tx_en, .tx_data,
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  // COUNTERS
  port_event_count frames_count (
    .source_clk(rx_clk), .source_event(committed),
    .clk(eng_clk), .rst(eng_rst), .count(rx_frames));

  port_event_count dropped_count (
    .source_clk(rx_clk), .source_event(dropped || refused),
    .clk(eng_clk), .rst(eng_rst), .count(rx_dropped));

  port_event_count fcs_count (
    .source_clk(rx_clk), .source_event(bad_fcs),
    .clk(eng_clk), .rst(eng_rst), .count(rx_bad_fcs));

  port_event_count sum_count (
    .source_clk(rx_clk), .source_event(bad_sum),
    .clk(eng_clk), .rst(eng_rst), .count(rx_bad_sum));

  port_event_count ack_count (
    .source_clk(tx_clk), .source_event(ack_started),
    .clk(eng_clk), .rst(eng_rst), .count(tx_acks));

endmodule

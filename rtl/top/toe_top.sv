// Eight-port TCP receive-offload engine, both variants from one source.
module toe_top import toe_pkg::*; (
  input  logic        clk25,

  // RGMII PHYS
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SDRAM
  output logic        sdram_clk_o,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // HOST LINK
  output logic [17:0] link_tx_p,
  output logic        link_clk_p,
  input  logic [2:0]  link_rx_p,

  // REGISTER PORT
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io

`ifdef TOE_SIM_CLOCKS
  ,
  input  logic        sim_tx_clk,
  input  logic        sim_sdram_clk,
  input  logic        sim_sdram_clk_pin,
  input  logic        sim_sdram_clk_rd,
  input  logic        sim_eng_clk,
  input  logic        sim_eclk_r,
  input  logic        sim_eclk_l,
  input  logic        sim_lock_net,
  input  logic        sim_lock_eng,
  input  logic        sim_lock_hr,
  input  logic        sim_lock_hl
`endif
);

  // CLOCKS AND RESETS
  logic tx_clk, sdram_clk, sdram_clk_pin, sdram_clk_rd, eng_clk;
  logic host_clk, host_eclk, host_clk_l, host_eclk_l;
  logic tx_rst, sdram_rst, eng_rst, eng_base_rst, host_rst, host_rst_l;
  logic base_rst, host_gear_rst, host_gear_rst_l;
  logic [4:0] soft_reset;          // tx, sdram, eng, host, host_l
  logic [7:0] rx_soft_reset;

  toe_clocks clocks (
    .clk25,
    .ext_reset(1'b0),
`ifdef TOE_SIM_CLOCKS
    .sim_tx_clk, .sim_sdram_clk, .sim_sdram_clk_pin, .sim_sdram_clk_rd, .sim_eng_clk,
    .sim_eclk_r, .sim_eclk_l, .sim_lock_net, .sim_lock_eng, .sim_lock_hr, .sim_lock_hl,
`endif
    .sw_rst_tx(soft_reset[0]),
    .sw_rst_sdram(soft_reset[1]),
    .sw_rst_eng(soft_reset[2]),
    .sw_rst_host(soft_reset[3]),
    .sw_rst_host_l(soft_reset[4]),
    .tx_clk, .sdram_clk, .sdram_clk_pin, .sdram_clk_rd, .eng_clk,
    .host_clk, .host_eclk, .host_clk_l, .host_eclk_l,
    .base_rst, .tx_rst, .sdram_rst, .eng_rst, .eng_base_rst, .host_rst, .host_rst_l,
    .host_gear_rst, .host_gear_rst_l
  );

  // RESET DISTRIBUTION
  // One copy of a reset for each unit that spans the die, so the synchronizer
  // drives a few short nets instead of one net to every flop. A copy asserts
  // with its source, so no unit accepts a transfer in the first cycle of a
  // reset, and releases on the next edge through its D input. Every unit of a
  // domain takes the same number of copies after the synchronizer (see the
  // clock and reset plan).
  logic [PORTS-1:0] tx_rst_port;
  logic             host_rst_link, host_rst_sdram;

  for (genvar port = 0; port < PORTS; port++) begin : g_tx_reset
    reset_copy copy (.clk(tx_clk), .source(tx_rst), .rst(tx_rst_port[port]));
  end

  reset_copy host_link_copy  (.clk(host_clk), .source(host_rst), .rst(host_rst_link));
  reset_copy host_sdram_copy (.clk(host_clk), .source(host_rst), .rst(host_rst_sdram));

  // sdram_clk has one unit, which the synchronizer in the clock block is far
  // from.
  logic sdram_rst_unit;

  reset_copy sdram_copy (.clk(sdram_clk), .source(sdram_rst), .rst(sdram_rst_unit));

  // eng_rst spans every unit, so each unit gets a copy in the same way.
  localparam int ENG_GROUP = PORTS;        // engine of group g at ENG_GROUP + g
  localparam int ENG_MOVER = PORTS + 2;    // events, mover and result of group g
  localparam int ENG_SDRAM = PORTS + 4;
  localparam int ENG_LINK  = PORTS + 5;
  localparam int ENG_REGS  = PORTS + 6;

  logic [ENG_REGS:0] eng_rst_unit;

  for (genvar unit = 0; unit <= ENG_REGS; unit++) begin : g_eng_reset
    reset_copy copy (.clk(eng_clk), .source(eng_rst), .rst(eng_rst_unit[unit]));
  end

  // The PHYs are strapped for RGMII with internal delays, so the management
  // interface stays idle (MDIO is left undriven) and the PHYs are reset at
  // power-on only.
  assign phy_mdc = 1'b0;
  assign phy_reset_n = !base_rst;

  // PORTS
  logic [47:0]      local_mac [PORTS];
  logic [PORTS-1:0] summary_valid, summary_ready;
  summary_t         summary [PORTS];
  logic [PORTS-1:0] fifo_read_enable;
  logic [8:0]       fifo_read_address [PORTS];
  logic [71:0]      fifo_read_data [PORTS];
  logic [9:0]       release_pointer [PORTS];
  logic [PORTS-1:0] frame_verdict, summary_request;
  logic [PORTS-1:0] ack_valid, ack_full, ack_displaced, removal_held;
  logic [10:0]      ack_displaced_conn [PORTS];
  logic [10:0]      release_conn [2];      // also the index whose removal a mover holds
  ack_request_t     ack_request [2];
  ack_word_t        ack_word [2];
  logic [1:0]       ack_urgent;
  logic [PORTS-1:0] control_valid, control_ready;
  logic [PORTS-1:0] port_up;
  logic [8:0]       rx_frames [PORTS], rx_dropped [PORTS], rx_bad_fcs [PORTS];
  logic [8:0]       rx_bad_sum [PORTS], tx_acks [PORTS];

  logic         host_control_valid, host_control_ready;
  logic [2:0]   host_control_port;
  logic [71:0]  host_control_word;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    port_unit #(.PORT(port)) unit (
      .rgmii_rxc(rgmii_rxc[port]),
      .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .rgmii_rxd(rgmii_rxd[4*port +: 4]),
      .rgmii_txc(rgmii_txc[port]),
      .rgmii_tx_ctl(rgmii_tx_ctl[port]),
      .rgmii_txd(rgmii_txd[4*port +: 4]),
      .tx_clk, .tx_rst(tx_rst_port[port]),
      .eng_clk, .eng_rst(eng_rst_unit[port]),
      .rx_soft_reset(rx_soft_reset[port]),
      .local_mac(local_mac[port]),
      .summary_valid(summary_valid[port]),
      .summary(summary[port]),
      .summary_ready(summary_ready[port]),
      .fifo_read_enable(fifo_read_enable[port]),
      .fifo_read_address(fifo_read_address[port]),
      .fifo_read_data(fifo_read_data[port]),
      .release_pointer(release_pointer[port]),
      .frame_verdict(frame_verdict[port]),
      .summary_request(summary_request[port]),
      .ack_valid(ack_valid[port]),
      .ack_word(ack_word[port / GROUP_PORTS]),
      .ack_urgent(ack_urgent[port / GROUP_PORTS]),
      .ack_full(ack_full[port]),
      .ack_displaced(ack_displaced[port]),
      .ack_displaced_conn(ack_displaced_conn[port]),
      .removal_conn(release_conn[port / GROUP_PORTS]),
      .removal_held(removal_held[port]),
      .control_valid(control_valid[port]),
      .control_ready(control_ready[port]),
      .control_word(host_control_word),
      .port_up(port_up[port]),
      .rx_frames(rx_frames[port]),
      .rx_dropped(rx_dropped[port]),
      .rx_bad_fcs(rx_bad_fcs[port]),
      .rx_bad_sum(rx_bad_sum[port]),
      .tx_acks(tx_acks[port])
    );

    assign control_valid[port] = host_control_valid && host_control_port == 3'(port);
  end

  assign host_control_ready = control_ready[host_control_port];

  // GROUP ENGINES AND MOVERS
  logic [1:0]   event_valid, event_ready;
  event_t       event_in [2];
  logic [1:0]   register_event_valid, register_event_ready;
  event_t       register_event [2];
  logic [1:0]   credit_ready_group;
  logic         credit_valid, credit_ready;
  credit_t      credit;
  logic [1:0]   verdict_valid, verdict_almost_full;
  verdict_t     verdict [2];
  logic [1:0]   read_row_valid;
  logic [LIST_ROW_W-1:0] read_row_index [2];
  interval_t [LIST_LANES-1:0] read_row [2];
  logic [1:0]   read_valid;
  context_t     read_context [2];
  logic         result_select;
  logic [$clog2(4 + 2 * NIV)-1:0] result_index;
  logic [31:0]  result_word [2];
  logic [1:0]   record_valid, record_ready;
  logic [71:0]  record_word [2];
  logic [1:0]   write_valid, write_ready;
  logic [71:0]  write_word [2];
  logic [1:0]   drain_valid, drain_ready, drain_idle, removal_idle;
  drain_t       drain [2];
  logic [1:0]   release_valid, release_ready;
  logic [15:0]  ecc_corrected [2], ecc_failed [2], hash_failed [2];

  logic [1:0]   trace_valid;
  logic [1:0]   trace_kind [2];
  logic [1:0]   trace_port [2];
  logic [10:0]  trace_conn [2];
  logic [1:0]   trace_ack_full, trace_owed;

  for (genvar group = 0; group < 2; group++) begin : g_group
    localparam int BASE = group * GROUP_PORTS;

    event_mux #(.GROUP(group)) events (
      .clk(eng_clk), .rst(eng_rst_unit[ENG_MOVER + group]),
      .register_valid(register_event_valid[group]),
      .register_ready(register_event_ready[group]),
      .register_event(register_event[group]),
      .credit_valid,
      .credit_ready(credit_ready_group[group]),
      .credit,
      .release_valid(release_valid[group]),
      .release_ready(release_ready[group]),
      .release_conn(release_conn[group]),
      .event_valid(event_valid[group]),
      .event_ready(event_ready[group]),
      .event_out(event_in[group]),
      .verdict_almost_full(verdict_almost_full[group])
    );

    group_engine #(.GROUP(group)) engine (
      .clk(eng_clk), .rst(eng_rst_unit[ENG_GROUP + group]),
      .summary_valid(summary_valid[BASE +: GROUP_PORTS]),
      .summary(summary[BASE +: GROUP_PORTS]),
      .summary_ready(summary_ready[BASE +: GROUP_PORTS]),
      .event_valid(event_valid[group]),
      .event_in(event_in[group]),
      .event_ready(event_ready[group]),
      .verdict_valid(verdict_valid[group]),
      .verdict(verdict[group]),
      .verdict_almost_full(verdict_almost_full[group]),
      .ack_valid(ack_valid[BASE +: GROUP_PORTS]),
      .ack_request(ack_request[group]),
      .ack_full(ack_full[BASE +: GROUP_PORTS]),
      .ack_displaced(ack_displaced[BASE +: GROUP_PORTS]),
      .ack_displaced_conn(ack_displaced_conn[BASE +: GROUP_PORTS]),
      .drain_idle(drain_idle[group]),
      .removal_held(removal_held[BASE +: GROUP_PORTS]),
      .removal_idle(removal_idle[group]),
      .read_row_valid(read_row_valid[group]),
      .read_row_index(read_row_index[group]),
      .read_row(read_row[group]),
      .read_context(read_context[group]),
      .read_valid(read_valid[group]),
      .accept_valid(), .accept_port(), .accept_kind(), .accept_index(),
      .trace_valid(trace_valid[group]),
      .trace_kind(trace_kind[group]),
      .trace_port(trace_port[group]),
      .trace_conn(trace_conn[group]),
      .trace_ack_full(trace_ack_full[group]),
      .trace_owed(trace_owed[group]),
      .ecc_corrected(ecc_corrected[group]),
      .ecc_failed(ecc_failed[group]),
      .hash_failed(hash_failed[group])
    );

    // ACK REQUEST WORDS
    // The ports take the head with ack_valid and the SACK blocks a cycle
    // later, which halves the bus that runs from each engine to its ports.
    logic      ack_second;
    ack_word_t ack_sack;

    always_ff @(posedge eng_clk) begin
      ack_second <= ack_valid[BASE +: GROUP_PORTS] != '0;
      if (ack_valid[BASE +: GROUP_PORTS] != '0) ack_sack <= ack_request[group].sack;
    end

    assign ack_word[group]   = ack_second ? ack_sack : ack_head_word(ack_request[group]);
    assign ack_urgent[group] = ack_request[group].urgent;

    mover #(.GROUP(group)) mover (
      .clk(eng_clk), .rst(eng_rst_unit[ENG_MOVER + group]), .base_rst,
      .verdict_valid(verdict_valid[group]),
      .verdict(verdict[group]),
      .verdict_almost_full(verdict_almost_full[group]),
      .fifo_read_enable(fifo_read_enable[BASE +: GROUP_PORTS]),
      .fifo_read_address(fifo_read_address[BASE +: GROUP_PORTS]),
      .fifo_read_data(fifo_read_data[BASE +: GROUP_PORTS]),
      .release_pointer(release_pointer[BASE +: GROUP_PORTS]),
      .summary_request(summary_request[BASE +: GROUP_PORTS]),
      .record_valid(record_valid[group]),
      .record_ready(record_ready[group]),
      .record_word(record_word[group]),
      .write_valid(write_valid[group]),
      .write_ready(write_ready[group]),
      .write_word(write_word[group]),
      .drain_valid(drain_valid[group]),
      .drain_ready(drain_ready[group]),
      .drain(drain[group]),
      .drain_idle(removal_idle[group]),
      .release_valid(release_valid[group]),
      .release_ready(release_ready[group]),
      .release_conn(release_conn[group])
    );

    // Each frame verdict is reported to its port, which counts it even in
    // reset, so the flops take no reset. The port registers it again.
    always_ff @(posedge eng_clk)
      for (int port = 0; port < GROUP_PORTS; port++)
        frame_verdict[BASE + port] <= verdict_valid[group] && !verdict[group].event_record &&
                                      verdict[group].port == 2'(port);

    // The result is kept here so that only one word a group crosses to the
    // register bus.
    read_result result (
      .clk(eng_clk), .rst(eng_rst_unit[ENG_MOVER + group]),
      .read_row_valid(read_row_valid[group]),
      .read_row_index(read_row_index[group]),
      .read_row(read_row[group]),
      .read_context(read_context[group]),
      .read_valid(read_valid[group]),
      .word_select(result_select),
      .word_index(result_index),
      .word(result_word[group])
    );
  end

  assign credit_ready = |credit_ready_group;

  // SDRAM
  logic         drain_record_valid, drain_record_ready;
  logic [71:0]  drain_record_word;
  logic [11:0]  write_level, read_level;
  logic [15:0]  writes_done;

  sdram_unit sdram (
    .eng_clk, .eng_rst(eng_rst_unit[ENG_SDRAM]), .base_rst,
    .write_valid, .write_ready, .write_word,
    .drain_valid, .drain_ready, .drain, .drain_idle,
    .sdram_clk, .sdram_rst(sdram_rst_unit), .sdram_clk_pin, .sdram_clk_rd,
    .host_clk, .host_rst(host_rst_sdram),
    .drain_record_valid, .drain_record_ready, .drain_record_word,
    .sdram_clk_o, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .write_level, .read_level, .writes_done
  );

  // The read queue level is a host_clk count, so the register bus takes it
  // through a handshake, a fresh sample every few cycles.
  logic        level_valid;
  logic [11:0] level_crossed;
  logic [11:0] read_level_eng;

  // The host_clk units take host_rst through two copies, and the level
  // crossing is one of them.
  logic host_rst_level;

  reset_copy host_level_copy (.clk(host_clk), .source(host_rst_sdram), .rst(host_rst_level));

  handshake_reg #(.WIDTH(12)) level_crossing (
    .src_clk(host_clk), .src_rst(host_rst_level),
    .src_valid(1'b1), .src_ready(), .src_data(read_level),
    .dst_clk(eng_clk), .dst_rst(eng_rst_unit[ENG_REGS]),
    .dst_valid(level_valid), .dst_ready(1'b1), .dst_data(level_crossed)
  );

  always_ff @(posedge eng_clk)
    if (level_valid) read_level_eng <= level_crossed;

  // HOST LINK
  logic        link_up;
  logic [15:0] retrain_count;

  // Lanes 0 to 3 leave on the left side, as the pin plan places them.
  host_link #(.LEFT_LANES(18'h0_000F)) link (
    .eng_clk, .eng_rst(eng_rst_unit[ENG_LINK]),
    .record_valid, .record_ready, .record_word,
    .host_clk, .host_rst(host_rst_link), .host_eclk, .host_clk_l, .host_rst_l, .host_eclk_l,
    .drain_record_valid, .drain_record_ready, .drain_record_word,
    .link_tx_p, .link_clk_p, .link_rx_p,
    .credit_valid, .credit_ready, .credit,
    .control_valid(host_control_valid),
    .control_ready(host_control_ready),
    .control_port(host_control_port),
    .control_word(host_control_word),
    .link_up, .retrain_count
  );

  // REGISTER PORT
  logic [3:0] qspi_in, qspi_out, qspi_oe;

  for (genvar lane = 0; lane < 4; lane++) begin : g_qspi
    assign qspi_io[lane] = qspi_oe[lane] ? qspi_out[lane] : 1'bz;
    assign qspi_in[lane] = qspi_io[lane];
  end

  // The register state that an eng_clk reset keeps is cleared at power-on
  // only, and leaves that reset with the unit's copy, on the same edge.
  logic regs_power_on_seen, regs_base_rst;

  always_ff @(posedge eng_clk)
    if (eng_base_rst)                 regs_power_on_seen <= 1'b1;
    else if (!eng_rst_unit[ENG_REGS]) regs_power_on_seen <= 1'b0;

  assign regs_base_rst = eng_rst_unit[ENG_REGS] && (eng_base_rst || regs_power_on_seen);

  reg_bus registers (
    .clk(eng_clk), .rst(eng_rst_unit[ENG_REGS]), .base_rst(regs_base_rst),
    .qspi_sck, .qspi_cs_n,
    .qspi_io_in(qspi_in), .qspi_io_out(qspi_out), .qspi_io_oe(qspi_oe),
    .event_valid(register_event_valid),
    .event_ready(register_event_ready),
    .event_out(register_event),
    .read_valid, .result_select, .result_index, .result_word,
    .local_mac, .soft_reset, .rx_soft_reset,
    .port_up, .rx_frames, .rx_dropped, .rx_bad_fcs, .rx_bad_sum, .tx_acks,
    .ecc_corrected, .ecc_failed, .hash_failed, .link_up, .retrain_count,
    .write_level, .read_level(read_level_eng)
  );

endmodule

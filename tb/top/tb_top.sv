// Top-level testbench: pin models around toe_top, timed commands, and logs for the checker.
`timescale 1ps / 1ps

module tb_top;
  import toe_pkg::*;

  // CLOCKS
  // PLL_NET gives tx_clk and sdram_clk in phase, the SDRAM pin clock at 180
  // degrees and the read-capture clock at 27 degrees. The edge clocks of the
  // two link sides share one frequency and differ by a fixed phase.
  localparam longint NET_HALF_PS   = 4000;
  localparam longint RD_DELAY_PS   = 600;
  localparam real    ENG_HALF_PS   = 5555.5556;   // 90 MHz
  localparam real    EDGE_HALF_PS  = 1666.6667;   // 300 MHz
  localparam longint LEFT_PHASE_PS = 1234;
  localparam longint HOST_SAMPLE_PS = 833;        // forward lanes sampled mid-bit
  localparam longint HOST_SEND_PS   = 2100;       // phase of the host's return lanes
  localparam longint LOCK_PS        = 400_000;

  logic clk25 = 1'b0;
  logic tx_clk = 1'b0;
  logic sdram_clk_pin = 1'b1;
  logic sdram_clk_rd = 1'b0;
  logic eng_clk = 1'b0;
  logic eclk_r = 1'b0;
  logic eclk_l = 1'b0;
  logic host_sample_clk = 1'b0;
  logic host_send_clk = 1'b0;
  logic lock_net = 1'b0, lock_eng = 1'b0, lock_hr = 1'b0, lock_hl = 1'b0;

  initial forever #20_000 clk25 = !clk25;

  initial begin
    #(1_000);
    forever begin
      tx_clk = 1'b1;
      #(NET_HALF_PS);
      tx_clk = 1'b0;
      #(NET_HALF_PS);
    end
  end

  always @(tx_clk) begin
    sdram_clk_pin <= #(NET_HALF_PS) tx_clk;
    sdram_clk_rd  <= #(RD_DELAY_PS) tx_clk;
  end

  initial begin
    longint count = 0;
    longint next;
    real    start = 2_345.0;
    forever begin
      next = longint'(start + real'(count) * ENG_HALF_PS + 0.5);
      if (next > $time) #(next - $time);
      eng_clk = !eng_clk;
      count++;
    end
  end

  initial begin
    longint count = 0;
    longint next;
    real    start = 777.0;
    forever begin
      next = longint'(start + real'(count) * EDGE_HALF_PS + 0.5);
      if (next > $time) #(next - $time);
      eclk_r = !eclk_r;
      count++;
    end
  end

  always @(eclk_r) begin
    eclk_l          <= #(LEFT_PHASE_PS) eclk_r;
    host_sample_clk <= #(HOST_SAMPLE_PS) eclk_r;
  end

  // The send clock runs from its own start time. A delayed assignment would
  // take its right side when the delay ends in Verilator, and a delay over
  // half a period then gives another phase.
  initial begin
    longint count = 0;
    longint next;
    real    start = 777.0 + real'(HOST_SEND_PS);
    forever begin
      next = longint'(start + real'(count) * EDGE_HALF_PS + 0.5);
      if (next > $time) #(next - $time);
      host_send_clk = !host_send_clk;
      count++;
    end
  end

  initial begin
    #(LOCK_PS);
    lock_net = 1'b1;
    lock_eng = 1'b1;
    lock_hr  = 1'b1;
    lock_hl  = 1'b1;
  end

  // DEVICE UNDER TEST
  logic [7:0]  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [31:0] rgmii_rxd, rgmii_txd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        sdram_clk_o, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic [17:0] link_tx_p;
  logic        link_clk_p;
  logic [2:0]  link_rx_p;
  logic        qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;

  toe_top dut (
    .clk25,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk_o, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .link_tx_p, .link_clk_p, .link_rx_p,
    .qspi_sck, .qspi_cs_n, .qspi_io,
    .sim_tx_clk(tx_clk), .sim_sdram_clk(tx_clk), .sim_sdram_clk_pin(sdram_clk_pin),
    .sim_sdram_clk_rd(sdram_clk_rd), .sim_eng_clk(eng_clk), .sim_eclk_r(eclk_r),
    .sim_eclk_l(eclk_l), .sim_lock_net(lock_net), .sim_lock_eng(lock_eng),
    .sim_lock_hr(lock_hr), .sim_lock_hl(lock_hl)
  );

  // PIN MODELS
  // The full-rate sender below takes over the receive data of every port.
  logic [7:0]  phy_rx_ctl;
  logic [31:0] phy_rxd;
  bit          sender_on = 1'b0;
  bit          sender_known = 1'b0;

  for (genvar port = 0; port < 8; port++) begin : g_phy
    rgmii_phy_model #(.PORT(port)) phy (
      .rxc(rgmii_rxc[port]), .rx_ctl(phy_rx_ctl[port]), .rxd(phy_rxd[4*port +: 4]),
      .txc(rgmii_txc[port]), .tx_ctl(rgmii_tx_ctl[port]), .txd(rgmii_txd[4*port +: 4]));
  end

  // The SDRAM clock, commands and masks reach the part 3.0 ns after they
  // leave their registers (2.5 ns to the pad and 0.5 ns of flight, the
  // figures assumed in the clock and reset plan). DQ is one shared net
  // without delay, which keeps the read window within the same cycle as the
  // budgeted one but 1.5 ns earlier.
  localparam longint BOARD_OUT_PS = 3000;

  logic        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [3:0]  board_dqm;

  always @(sdram_clk_o) board_clk <= #(BOARD_OUT_PS) sdram_clk_o;

  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
           sdram_dqm)
    {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm}
      <= #(BOARD_OUT_PS)
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  sdram_model sdram (
    .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n),
    .cas_n(board_cas_n), .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm),
    .dq(sdram_dq));

  host_asic_model host (
    .sample_clk(host_sample_clk), .link_tx_p, .send_clk(host_send_clk), .link_rx_p,
    .check_payload(1'b1));

  // SCK at 15 MHz, the register port's limit
  qspi_master_model #(.HALF_PERIOD_PS(33_334)) qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  assign phy_mdio = 1'bz;

  // RUN FILES
  string run_dir;
  int    trace_file [2];
  int    record_file, write_file, read_file, tb_file;
  int    errors = 0;
  longint limit_ps = 0;

  task automatic error(input string text);
    errors++;
    $fwrite(tb_file, "error %0d %s\n", $time, text);
    $display("tb_top: %0t: %s", $time, text);
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run_dir)) $fatal(1, "usage: +run=DIR");
    for (int group = 0; group < 2; group++) begin
      trace_file[group] = $fopen($sformatf("%s/trace%0d.txt", run_dir, group), "w");
`ifdef TOE_WAN
      $fwrite(trace_file[group], "variant wan\n");
`else
      $fwrite(trace_file[group], "variant storage\n");
`endif
    end
    record_file = $fopen({run_dir, "/records.txt"}, "w");
    write_file  = $fopen({run_dir, "/sdram_writes.txt"}, "w");
    read_file   = $fopen({run_dir, "/sdram_reads.txt"}, "w");
    tb_file     = $fopen({run_dir, "/tb.txt"}, "w");
    if (record_file == 0 || write_file == 0 || read_file == 0 || tb_file == 0 ||
        trace_file[0] == 0 || trace_file[1] == 0)
      $fatal(1, "tb_top: cannot open the logs in %s", run_dir);
`ifdef TOE_NETLIST
    $fwrite(tb_file, "skipped reset rules, first access after a release, domain reset marks\n");
    $fwrite(tb_file, "skipped counters, status and ECC counts against the internal counters\n");
    $fwrite(tb_file, "skipped queue levels, stage rates and throughput counts\n");
    $fwrite(tb_file, "skipped displacement reports of the ACK schedulers\n");
`endif
    $fwrite(record_file, "# host records in commit order\n");
    $fwrite(write_file, "# SDRAM writes as the part takes them\n");
    $fwrite(read_file, "# SDRAM reads as the part takes them\n");
  end

  // ENGINE TRACE
  // Summaries and events are queued as the engines take them, and each trace
  // pulse pairs the oldest one of its port or event queue with the slot.
`ifdef TOE_NETLIST
  // The netlist carries the trace as extra outputs of toe_top. Synthesis
  // flattens an unpacked array with element 0 in the most significant bits.
  `define TRACE_VALID(group)    dut.trace_valid[group]
  `define TRACE_KIND(group)     dut.trace_kind[2 * (1 - (group)) +: 2]
  `define TRACE_PORT(group)     dut.trace_port[2 * (1 - (group)) +: 2]
  `define TRACE_CONN(group)     dut.trace_conn[11 * (1 - (group)) +: 11]
  `define TRACE_ACK_FULL(group) dut.trace_ack_full[group]
  `define TRACE_OWED(group)     dut.trace_owed[group]
  `define SUMMARY(port)         summary_t'(dut.summary[$bits(summary_t) * (7 - (port)) +: $bits(summary_t)])
  `define EVENT_IN(group)       event_t'(dut.event_in[$bits(event_t) * (1 - (group)) +: $bits(event_t)])
`else
  `define TRACE_VALID(group)    dut.g_group[group].engine.trace_valid
  `define TRACE_KIND(group)     dut.g_group[group].engine.trace_kind
  `define TRACE_PORT(group)     dut.g_group[group].engine.trace_port
  `define TRACE_CONN(group)     dut.g_group[group].engine.trace_conn
  `define TRACE_ACK_FULL(group) dut.g_group[group].engine.trace_ack_full
  `define TRACE_OWED(group)     dut.g_group[group].engine.trace_owed
  `define SUMMARY(port)         dut.summary[port]
  `define EVENT_IN(group)       dut.event_in[group]
`endif

  summary_t summary_queue [8][$];
  event_t   event_queue [2][$];

  for (genvar group = 0; group < 2; group++) begin : g_trace
    always @(posedge eng_clk) begin
      if (dut.eng_rst) begin
        for (int port = 0; port < 4; port++) summary_queue[4 * group + port].delete();
        event_queue[group].delete();
      end else begin
        for (int port = 0; port < 4; port++)
          if (dut.summary_valid[4 * group + port] && dut.summary_ready[4 * group + port])
            summary_queue[4 * group + port].push_back(`SUMMARY(4 * group + port));
        if (dut.event_valid[group] && dut.event_ready[group])
          event_queue[group].push_back(`EVENT_IN(group));
      end

      if (`TRACE_VALID(group)) begin
        logic [1:0]  port;
        logic [10:0] conn;
        logic        full;
        port = `TRACE_PORT(group);
        conn = `TRACE_CONN(group);
        full = `TRACE_ACK_FULL(group);
        case (`TRACE_KIND(group))
          2'd0:
            if (summary_queue[4 * group + port].size() == 0)
              error($sformatf("group %0d: trace of a segment on port %0d that was never taken",
                              group, port));
            else
              $fwrite(trace_file[group], "seg t%0d %0h %0h %0h %h\n", $time, port, full, conn,
                      summary_queue[4 * group + port].pop_front());
          2'd1:
            if (event_queue[group].size() == 0)
              error($sformatf("group %0d: trace of an event that was never taken", group));
            else
              $fwrite(trace_file[group], "evt t%0d %0h %0h %h\n", $time, full, conn,
                      event_queue[group].pop_front());
          2'd2: $fwrite(trace_file[group], "swp t%0d %0h %0h %0h\n", $time, full, conn,
                        `TRACE_OWED(group));
          // Walk steps after an eng_clk reset are modelled at the rst line
          default: ;
        endcase
      end
    end
  end

  // DISPLACEMENT REPORTS
`ifndef TOE_NETLIST
  always @(posedge eng_clk)
    for (int port = 0; port < 8; port++)
      if (dut.ack_displaced[port])
        $fwrite(tb_file, "displaced %0d %0d %0h\n", $time, port, dut.ack_displaced_conn[port]);
`endif

  // An eng_clk reset is marked in both traces, once for each reset.
  logic eng_rst_seen = 1'b0;

  always @(posedge eng_clk) begin
    if (dut.eng_rst && !eng_rst_seen) begin
      $fwrite(trace_file[0], "rst t%0d\n", $time);
      $fwrite(trace_file[1], "rst t%0d\n", $time);
    end
    eng_rst_seen <= dut.eng_rst;
  end

  // HOST RECORDS
  // Records are taken from the frames that the host model accepts, in the
  // order it commits them. A record cut by an abort word is logged as such.
  logic [63:0] record_words [$];

  always @(host.frames_accepted) begin
    foreach (host.frame_body[index]) begin
      logic [71:0] word;
      word = host.frame_body[index];
      if (word[66]) begin
        $fwrite(record_file, "abort %0d %0d\n", $time, record_words.size());
        record_words.delete();
      end else begin
        if (word[64] != (record_words.size() == 0))
          error("record first-word flag out of place");
        record_words.push_back(word[63:0]);
        if (word[65]) begin
          string text;
          text = $sformatf("rec %0d", $time);
          foreach (record_words[k]) text = {text, $sformatf(" %016h", record_words[k])};
          $fwrite(record_file, "%s\n", text);
          record_words.delete();
        end
      end
    end
  end

  // SDRAM WRITES
  // Every WRITE as the part takes it, with the row its bank holds open.
  logic [12:0] open_row [4];

  always @(posedge board_clk) begin
    if (board_cs_n === 1'b0) begin
      case ({board_ras_n, board_cas_n, board_we_n})
        3'b011: open_row[board_ba] = board_a;
        3'b100: $fwrite(write_file, "w %0d %06h %1h %08h\n", $time,
                        {open_row[board_ba], board_ba, board_a[8:0]}, board_dqm, sdram_dq);
        3'b101: $fwrite(read_file, "r %0d %06h\n", $time,
                        {open_row[board_ba], board_ba, board_a[8:0]});
        default: ;
      endcase
    end
  end

`ifndef TOE_NETLIST
  // THROUGHPUT
  // Words each mover hands on and cycles in which the next queue holds one
  // back, and host_clk cycles in which the replay buffer holds the framer back.
  // They show which stage limits a full-rate run.
  longint record_moved [2] = '{0, 0};
  longint record_held [2]  = '{0, 0};
  longint write_moved [2]  = '{0, 0};
  longint write_held [2]   = '{0, 0};
  longint replay_moved = 0;
  longint replay_held  = 0;

  always @(posedge eng_clk)
    if (!dut.eng_rst)
      for (int group = 0; group < 2; group++) begin
        if (dut.record_valid[group]) begin
          if (dut.record_ready[group]) record_moved[group]++;
          else                         record_held[group]++;
        end
        if (dut.write_valid[group]) begin
          if (dut.write_ready[group]) write_moved[group]++;
          else                        write_held[group]++;
        end
      end

  always @(posedge dut.host_clk)
    if (!dut.host_rst && dut.link.framed_valid) begin
      if (dut.link.framed_ready) replay_moved++;
      else                       replay_held++;
    end

  // RESET RULES
  // A port does not accept a transfer while the logic behind it is in reset.
  // The first edges are skipped, since a register takes its reset value only
  // at the first edge of its clock. The ports are sampled 1 ps after a falling
  // edge, where a ready gated by an asynchronous reset has settled even when
  // the reset rose at that edge.
  localparam longint RULES_FROM_PS = 50_000;

  // Each rule is reported when it starts to fail, not at every sample.
  logic [8:0] rule_failing = '0;

  task automatic rule(input int index, input bit failing, input string text);
    if (failing && !rule_failing[index]) error(text);
    rule_failing[index] = failing;
  endtask

  always @(negedge eng_clk) begin
    bit checked;
    #1;
    checked = dut.eng_rst && $time > RULES_FROM_PS;
    rule(0, checked && dut.summary_ready != '0, "summary_ready while eng_clk is in reset");
    rule(1, checked && dut.event_ready != '0, "event_ready while eng_clk is in reset");
    rule(2, checked && dut.record_ready != '0, "record_ready while eng_clk is in reset");
    rule(3, checked && dut.write_ready != '0, "write_ready while eng_clk is in reset");
    rule(4, checked && dut.drain_ready != '0, "drain_ready while eng_clk is in reset");
    rule(5, checked && dut.control_ready != '0, "control_ready while eng_clk is in reset");
    rule(6, checked && dut.verdict_valid != '0, "verdict_valid while eng_clk is in reset");
    rule(7, checked && dut.ack_valid != '0, "ack_valid while eng_clk is in reset");
  end

  // host_clk stops while its divider is held in reset, so the free-running
  // edge clock samples the host side.
  always @(negedge eclk_r) begin
    #1;
    rule(8, dut.host_rst && dut.drain_record_ready && $time > RULES_FROM_PS,
         "drain_record_ready while host_clk is in reset");
  end

  // The first transfer after each reset ends is logged with its distance in
  // cycles, which shows an access in the first cycle after the release.
  logic [4:0] domain_reset, domain_reset_before;
  int         since_release [5];

  assign domain_reset = {dut.host_rst_l, dut.host_rst, dut.eng_rst, dut.sdram_rst, dut.tx_rst};

  always @(posedge eng_clk) begin
    for (int domain = 0; domain < 5; domain++) begin
      if (!domain_reset_before[domain] && domain_reset[domain] && $time > RULES_FROM_PS)
        $fwrite(tb_file, "assert %0d %0d\n", domain, $time);
      if (domain_reset_before[domain] && !domain_reset[domain]) begin
        since_release[domain] = 0;
        $fwrite(tb_file, "release %0d %0d\n", domain, $time);
      end else if (since_release[domain] >= 0) begin
        since_release[domain]++;
      end
    end
    domain_reset_before <= domain_reset;
    if (since_release[2] >= 0 &&
        ((dut.summary_valid & dut.summary_ready) != '0 || (dut.event_valid & dut.event_ready) != '0)) begin
      $fwrite(tb_file, "first_access eng %0d cycles %0d\n", $time, since_release[2]);
      since_release[2] = -1;
    end
    if (since_release[1] >= 0 && (dut.write_valid & dut.write_ready) != '0) begin
      $fwrite(tb_file, "first_access sdram_queue %0d cycles %0d\n", $time, since_release[1]);
      since_release[1] = -1;
    end
  end

  initial
    for (int domain = 0; domain < 5; domain++) since_release[domain] = -1;
`endif

  // REGISTER PORT
  // Register operations run one after another on the QSPI master, each no
  // earlier than its time in the command list. Traffic starts once the
  // setup operations are done and the status shows the link and the ports
  // up. If that comes later than the scenario planned, every later time of
  // the run moves by the same shift.
  localparam logic [15:0] ADDR_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_SNAPSHOT  = 16'h0003;
  localparam logic [15:0] ADDR_EVENT_GO  = 16'h0004;
  localparam logic [15:0] ADDR_COUNTER   = 16'h0040;
  localparam logic [15:0] ADDR_ECC       = 16'h0080;
  localparam longint      POLL_LIMIT_PS  = 300_000_000;
  localparam longint      START_LIMIT_PS = 300_000_000;

  string  register_lines [$];
  string  timed_lines [$];
  bit     commands_read = 1'b0;
  bit     traffic_released = 1'b0;
  bit     register_busy = 1'b0;
  bit     stopping = 1'b0;
  longint shift_ps = 0;

  function automatic void split(input string line, output string words [$]);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(index, index)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic logic [31:0] hex_word(input string text);
    logic [31:0] value;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  task automatic log_words(input string kind, input logic [15:0] address,
                           input logic [31:0] words [$]);
    string text;
    text = $sformatf("%s %0d %04h", kind, $time, address);
    foreach (words[index]) text = {text, $sformatf(" %08h", words[index])};
    $fwrite(tb_file, "%s\n", text);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] words [$]);
    qspi.write_words(address, words);
    log_words("regwrite", address, words);
  endtask

  // A go offers the staged event to its group. event_go is read until the
  // group shows nothing pending, and its count of events issued must then
  // equal the number of goes since the last eng_clk reset.
  task automatic start_event(input int group, input int issued);
    logic [31:0] words [$];
    longint      started;
    int          polls;
    words = '{32'(1 | (group << 1))};
    register_write(ADDR_EVENT_GO, words);
    started = $time;
    polls = 0;
    do begin
      qspi.read_words(ADDR_EVENT_GO, 1, words);
      polls++;
    end while (words[0][group] && $time - started < POLL_LIMIT_PS);
    $fwrite(tb_file, "event_taken %0d %0d polls %0d\n", group, $time, polls);
    if (words[0][group])
      error($sformatf("group %0d did not take its event within %0d us", group,
                      POLL_LIMIT_PS / 1_000_000));
    else if (words[0][31:16] != 16'(issued))
      error($sformatf("event_go counts %0d events issued, %0d goes were written",
                      words[0][31:16], issued));
  endtask

  // Status, reset, snapshot and event_go in one read: link and all ports up,
  // no reset pulse running and no event pending.
  task automatic start_traffic(input longint when);
    logic [31:0] words [$];
    longint      started;
    bit          ready;
    started = $time;
    do begin
      qspi.read_words(ADDR_STATUS, 4, words);
      ready = words[0][0] && words[0][15:8] == 8'hFF && words[1] == '0 && words[3][1:0] == 2'b00;
    end while (!ready && $time - started < START_LIMIT_PS);
    log_words("regread status", ADDR_STATUS, words);
    if (!ready) error("link or ports not up, a reset running or an event pending at the start of traffic");
    if (when > $time) #(when - $time);
    shift_ps = $time - when;
    $fwrite(tb_file, "start %0d shift %0d\n", $time, shift_ps);
    if (!sender_on) begin
      g_phy[0].phy.release_stimulus(shift_ps);
      g_phy[1].phy.release_stimulus(shift_ps);
      g_phy[2].phy.release_stimulus(shift_ps);
      g_phy[3].phy.release_stimulus(shift_ps);
      g_phy[4].phy.release_stimulus(shift_ps);
      g_phy[5].phy.release_stimulus(shift_ps);
      g_phy[6].phy.release_stimulus(shift_ps);
      g_phy[7].phy.release_stimulus(shift_ps);
    end
    traffic_released = 1'b1;
  endtask

  // Lines: reg write T ADDR COUNT WORD..., reg event T GROUP ISSUED,
  // reg read T ADDR COUNT TAG, reg check T ADDR VALUE, reg start T. Times
  // in ns, addresses and words in hexadecimal.
  initial begin
    string       words [$];
    logic [31:0] data [$];
    logic [15:0] address;
    longint      when;
    wait (commands_read);
    foreach (register_lines[line_index]) begin
      split(register_lines[line_index], words);
      when = longint'(words[2].atoi()) * 1000 + (traffic_released ? shift_ps : 0);
      if (when > $time && words[1] != "start") #(when - $time);
      if (stopping) begin
        error($sformatf("register operation after the end of the run: %s", register_lines[line_index]));
        break;
      end
      register_busy = 1'b1;
      if (words[1] != "start") address = 16'(hex_word(words[3]));
      case (words[1])
        "write": begin
          data.delete();
          for (int index = 0; index < words[4].atoi(); index++) data.push_back(hex_word(words[5 + index]));
          register_write(address, data);
        end
        "event": start_event(words[3].atoi(), words[4].atoi());
        "read": begin
          qspi.read_words(address, words[4].atoi(), data);
          log_words({"regread ", words[5]}, address, data);
        end
        "check": begin
          qspi.read_words(address, 1, data);
          log_words("regread check", address, data);
          if (data[0] !== hex_word(words[4]))
            error($sformatf("register %04h reads %08h, expected %08h", address, data[0], hex_word(words[4])));
        end
        "start": start_traffic(when);
        default: $fatal(1, "tb_top: unknown register line '%s'", register_lines[line_index]);
      endcase
      register_busy = 1'b0;
    end
  end

  // COMMANDS
  function automatic logic [7:0] hex_byte(input string text, input int index);
    logic [7:0] value;
    void'($sscanf(text.substr(2 * index, 2 * index + 1), "%h", value));
    return value;
  endfunction

  initial begin
    int     command_file, code;
    string  line, keyword, word;
    int     port;
    real    ppm;

    #1;
    command_file = $fopen({run_dir, "/commands.txt"}, "r");
    if (command_file == 0) $fatal(1, "tb_top: cannot open %s/commands.txt", run_dir);

    while ($fgets(line, command_file) != 0) begin
      code = $sscanf(line, "%s", keyword);
      if (keyword == "variant") begin
        code = $sscanf(line, "%s %s", keyword, word);
`ifdef TOE_WAN
        if (word != "wan") $fatal(1, "tb_top: built for wan, commands for %s", word);
`else
        if (word != "storage") $fatal(1, "tb_top: built for storage, commands for %s", word);
`endif
      end else if (keyword == "limit") begin
        code = $sscanf(line, "%s %d", keyword, limit_ps);
        limit_ps *= 1000;
      end else if (keyword == "drift") begin
        code = $sscanf(line, "%s %d %f", keyword, port, ppm);
        case (port)
          0: g_phy[0].phy.start($sformatf("%s/phy0.txt", run_dir), $sformatf("%s/port0.txt", run_dir), ppm, 1_100);
          1: g_phy[1].phy.start($sformatf("%s/phy1.txt", run_dir), $sformatf("%s/port1.txt", run_dir), ppm, 2_300);
          2: g_phy[2].phy.start($sformatf("%s/phy2.txt", run_dir), $sformatf("%s/port2.txt", run_dir), ppm, 3_500);
          3: g_phy[3].phy.start($sformatf("%s/phy3.txt", run_dir), $sformatf("%s/port3.txt", run_dir), ppm, 4_700);
          4: g_phy[4].phy.start($sformatf("%s/phy4.txt", run_dir), $sformatf("%s/port4.txt", run_dir), ppm, 5_900);
          5: g_phy[5].phy.start($sformatf("%s/phy5.txt", run_dir), $sformatf("%s/port5.txt", run_dir), ppm, 7_100);
          6: g_phy[6].phy.start($sformatf("%s/phy6.txt", run_dir), $sformatf("%s/port6.txt", run_dir), ppm, 300);
          default: g_phy[7].phy.start($sformatf("%s/phy7.txt", run_dir), $sformatf("%s/port7.txt", run_dir), ppm, 1_700);
        endcase
      end else if (keyword == "reg") begin
        register_lines.push_back(line);
      end else if (keyword == "at") begin
        timed_lines.push_back(line);
      end else if (keyword == "done") begin
        break;
      end else begin
        $fatal(1, "tb_top: unknown line '%s'", line);
      end
    end
    $fclose(command_file);
    commands_read = 1'b1;
  end

  // HASH SLOT FLIPS
  // A flip lands between two eng_clk edges and is traced for the model. The
  // RAM keeps the even and odd ways of a bucket in one row of two RAMs.
  task automatic plant_hash(input int group, input logic [11:0] slot, input logic [7:0] bit_index);
`ifdef TOE_NETLIST
    error("hashflip needs the RTL hierarchy of the hash RAMs");
`else
    automatic logic [BUCKET_W:0] row = {slot[2 +: BUCKET_W], slot[1]};
    @(negedge eng_clk);
    case ({group[0], slot[11], slot[0]})
      3'd0: dut.g_group[0].engine.lookup.g_table[0].g_half[0].ram.memory[row][bit_index] =
              !dut.g_group[0].engine.lookup.g_table[0].g_half[0].ram.memory[row][bit_index];
      3'd1: dut.g_group[0].engine.lookup.g_table[0].g_half[1].ram.memory[row][bit_index] =
              !dut.g_group[0].engine.lookup.g_table[0].g_half[1].ram.memory[row][bit_index];
      3'd2: dut.g_group[0].engine.lookup.g_table[1].g_half[0].ram.memory[row][bit_index] =
              !dut.g_group[0].engine.lookup.g_table[1].g_half[0].ram.memory[row][bit_index];
      3'd3: dut.g_group[0].engine.lookup.g_table[1].g_half[1].ram.memory[row][bit_index] =
              !dut.g_group[0].engine.lookup.g_table[1].g_half[1].ram.memory[row][bit_index];
      3'd4: dut.g_group[1].engine.lookup.g_table[0].g_half[0].ram.memory[row][bit_index] =
              !dut.g_group[1].engine.lookup.g_table[0].g_half[0].ram.memory[row][bit_index];
      3'd5: dut.g_group[1].engine.lookup.g_table[0].g_half[1].ram.memory[row][bit_index] =
              !dut.g_group[1].engine.lookup.g_table[0].g_half[1].ram.memory[row][bit_index];
      3'd6: dut.g_group[1].engine.lookup.g_table[1].g_half[0].ram.memory[row][bit_index] =
              !dut.g_group[1].engine.lookup.g_table[1].g_half[0].ram.memory[row][bit_index];
      default: dut.g_group[1].engine.lookup.g_table[1].g_half[1].ram.memory[row][bit_index] =
              !dut.g_group[1].engine.lookup.g_table[1].g_half[1].ram.memory[row][bit_index];
    endcase
    $fwrite(trace_file[group], "hash t%0d %0h %0h\n", $time, slot, bit_index);
`endif
  endtask

  // Host-side commands wait for the start of traffic and take its shift.
  initial begin
    int     code, port, count;
    string  line, keyword, word, text;
    longint when, duration;
    logic [76:0] credit_value;
    logic [11:0] hash_slot;
    logic [7:0]  hash_bit;

    wait (commands_read);
    wait (traffic_released);
    foreach (timed_lines[line_index]) begin
      line = timed_lines[line_index];
      code = $sscanf(line, "%s %d %s", keyword, when, word);
      when = when * 1000 + shift_ps;
      if (when > $time) #(when - $time);
      $fwrite(tb_file, "command %0d %s", $time, line);
      if (word == "credit") begin
        code = $sscanf(line, "%s %d %s %h", keyword, when, word, credit_value);
        host.send_credit(credit_value);
      end else if (word == "control") begin
        logic [7:0] bytes [$];
        // A block variable of an initial process is static, so it is emptied first.
        bytes.delete();
        code = $sscanf(line, "%s %d %s %d %s", keyword, when, word, port, text);
        for (int index = 0; 2 * index + 1 < text.len(); index++) bytes.push_back(hex_byte(text, index));
        host.send_control(3'(port), bytes);
      end else if (word == "hashflip") begin
        code = $sscanf(line, "%s %d %s %d %h %h", keyword, when, word, port, hash_slot, hash_bit);
        plant_hash(port, hash_slot, hash_bit);
      end else if (word == "hold_host") begin
        code = $sscanf(line, "%s %d %s %d", keyword, when, word, duration);
        fork
          begin
            host.set_hold_acks(1'b1);
            #(duration * 1000);
            host.set_hold_acks(1'b0);
          end
        join_none
      end else if (word == "corrupt_forward") begin
        code = $sscanf(line, "%s %d %s %d", keyword, when, word, count);
        host.corrupt_forward_words(count);
      end else if (word == "corrupt_return") begin
        code = $sscanf(line, "%s %d %s %d", keyword, when, word, count);
        host.corrupt_return_words(count);
      end else if (word == "drop_return") begin
        code = $sscanf(line, "%s %d %s %d", keyword, when, word, count);
        host.drop_return_frames(count);
      end else if (word == "return_off") begin
        code = $sscanf(line, "%s %d %s %d", keyword, when, word, duration);
        fork
          begin
            host.set_return_lanes_off(1'b1);
            #(duration * 1000);
            host.set_return_lanes_off(1'b0);
          end
        join_none
      end else begin
        $fatal(1, "tb_top: unknown command '%s'", line);
      end
    end
  end

  // PROGRESS
  initial begin
    longint step;
    step = 10_000_000;
    void'($value$plusargs("progress=%d", step));
    forever begin
      #(step);
      $display("tb_top: %0t", $time);
      $fflush(tb_file);
    end
  end

  // END OF RUN
  // The counters are read through the register port after a snapshot and
  // compared with the counters themselves, which are quiet by then.
  task automatic read_counters();
    logic [31:0] words [$];
    logic [31:0] status, live;
    logic [31:0] internal [8][5];
    logic [15:0] ecc_internal [4];

    words = '{32'h1};
    register_write(ADDR_SNAPSHOT, words);
`ifndef TOE_NETLIST
    for (int port = 0; port < 8; port++)
      internal[port] = '{dut.rx_frames[port], dut.rx_dropped[port], dut.rx_bad_fcs[port],
                         dut.rx_bad_sum[port], dut.tx_acks[port]};
    ecc_internal = '{dut.ecc_corrected[0], dut.ecc_failed[0], dut.ecc_corrected[1], dut.ecc_failed[1]};
`endif

    // The status is live, so it is compared only when it held still during the read.
`ifndef TOE_NETLIST
    live = {dut.retrain_count, dut.port_up, 7'h0, dut.link_up};
`endif
    qspi.read_words(ADDR_STATUS, 1, words);
    status = words[0];
    log_words("regread status", ADDR_STATUS, words);
`ifndef TOE_NETLIST
    if (live == {dut.retrain_count, dut.port_up, 7'h0, dut.link_up} && status !== live)
      error($sformatf("status reads %08h, the status is %08h", status, live));
`endif

    for (int port = 0; port < 8; port++) begin
      qspi.read_words(ADDR_COUNTER + 16'(8 * port), 5, words);
      log_words("regread counters", ADDR_COUNTER + 16'(8 * port), words);
      $fwrite(tb_file, "counters %0d frames %0d dropped %0d bad_fcs %0d bad_sum %0d acks %0d up %0d\n",
              port, words[0], words[1], words[2], words[3], words[4], status[8 + port]);
`ifndef TOE_NETLIST
      // The ports count in nine bits, and the register bus keeps the whole count.
      for (int counter = 0; counter < 5; counter++)
        if (words[counter][8:0] !== internal[port][counter][8:0])
          error($sformatf("counter %0d of port %0d reads %0d, the counter holds %0d", counter, port,
                          words[counter], internal[port][counter]));
`endif
    end

    qspi.read_words(ADDR_ECC, 3, words);
    log_words("regread ecc", ADDR_ECC, words);
    $fwrite(tb_file, "ecc %0d %0d %0d %0d\n", words[0][15:0], words[0][31:16], words[1][15:0],
            words[1][31:16]);
`ifndef TOE_NETLIST
    if ({words[0][15:0], words[0][31:16], words[1][15:0], words[1][31:16]} !==
        {ecc_internal[0], ecc_internal[1], ecc_internal[2], ecc_internal[3]})
      error("the ECC counters read differ from the counters");
`endif
    $fwrite(tb_file, "link up %0d retrains %0d\n", status[0], status[31:16]);
  endtask

`ifndef TOE_NETLIST
  // STAGE RATES
  // Counted from the release of the traffic, for each stage between the port
  // FIFOs and the host link. The figures are written when the first dropped
  // frame is counted and again at the end, so the stage that saturates first
  // shows.
  longint mover_busy [2]        = '{0, 0};      // eng_clk cycles on a verdict
  longint mover_stream [2]      = '{0, 0};      // cycles in STREAM
  longint mover_credit [2]      = '{0, 0};      // cycles a word waits for output credit
  longint mover_reads [2]       = '{0, 0};      // port FIFO words read
  longint mover_verdicts [2]    = '{0, 0};
  longint mover_ring_verdicts [2] = '{0, 0};
  longint queue_most [2]        = '{0, 0};      // verdicts waiting, highest
  longint write_full [2]        = '{0, 0};      // ring word held by a full write queue
  longint write_other [2]       = '{0, 0};      // held by an entry of the other mover
  longint record_on_ring [2]    = '{0, 0};      // record header waits behind refused ring words
  longint eng_cycles            = 0;
  longint write_level_sum       = 0;
  longint write_level_most      = 0;
  longint sdram_cycles          = 0;
  longint sdram_activates       = 0;
  longint sdram_precharges      = 0;
  longint sdram_writes          = 0;
  longint sdram_reads           = 0;
  longint sdram_refreshes       = 0;
  longint sdram_write_waiting   = 0;            // IDLE with an entry queued
  longint sdram_backlog         = 0;            // cycles with half the write queue waiting
  longint sdram_backlog_writes  = 0;            // WRITE commands in them
  longint sdram_entries         = 0;            // write entries executed
  longint host_cycles           = 0;
  longint intake_words          = 0;            // words to the framer
  longint intake_starved        = 0;            // body word awaited from a mover
  longint intake_blocked [2]    = '{0, 0};      // mover header held behind another record
  bit     refusal_seen          = 1'b0;

  // Mover states by value: 0 FETCH, 6 PLAN, 7 HEADER0, 8 HEADER1, 9 STREAM.
  // Intake emit state 4 is EMIT_BODY, controller state 4 is IDLE.
  for (genvar group = 0; group < 2; group++) begin : g_rate
    always @(posedge eng_clk)
      if (traffic_released && !dut.eng_rst) begin
        longint waiting;
        if (dut.g_group[group].mover.state != 4'd0) mover_busy[group]++;
        if (dut.g_group[group].mover.state == 4'd9) mover_stream[group]++;
        if (dut.g_group[group].mover.state inside {4'd7, 4'd8, 4'd9} &&
            !dut.g_group[group].mover.issue)
          mover_credit[group]++;
        if (dut.g_group[group].mover.fifo_read_enable != '0) mover_reads[group]++;
        if (dut.g_group[group].mover.state == 4'd6) begin
          mover_verdicts[group]++;
          if (dut.g_group[group].mover.moves_ring) mover_ring_verdicts[group]++;
        end
        waiting = longint'(10'(dut.g_group[group].mover.vq_write - dut.g_group[group].mover.vq_done));
        if (waiting > queue_most[group]) queue_most[group] = waiting;
        if (dut.write_valid[group] && !dut.write_ready[group]) begin
          if (!dut.sdram.write_space) write_full[group]++;
          else                        write_other[group]++;
        end
        if (dut.g_group[group].mover.state inside {4'd7, 4'd8} && dut.write_valid[group] &&
            !dut.write_ready[group])
          record_on_ring[group]++;
      end

    always @(posedge dut.host_clk)
      if (traffic_released && !dut.host_rst && dut.link.intake.ready[group] &&
          dut.link.intake.word_select != '0 && !dut.link.intake.word_select[group])
        intake_blocked[group]++;
  end

  always @(posedge eng_clk)
    if (traffic_released && !dut.eng_rst) begin
      eng_cycles++;
      write_level_sum += longint'(dut.write_level);
      if (longint'(dut.write_level) > write_level_most) write_level_most = longint'(dut.write_level);
    end

  always @(posedge dut.sdram_clk)
    if (traffic_released && !dut.sdram_rst) begin
      sdram_cycles++;
      case (dut.sdram.pin_command)
        4'b0011: sdram_activates++;
        4'b0010: sdram_precharges++;
        4'b0100: sdram_writes++;
        4'b0101: sdram_reads++;
        4'b0001: sdram_refreshes++;
        default: ;
      endcase
      if (dut.sdram.control == 4'd4 && dut.sdram.head_valid) sdram_write_waiting++;
      if (10'(dut.sdram.wq_available - dut.sdram.wq_released) >= 10'd256) begin
        sdram_backlog++;
        if (dut.sdram.pin_command == 4'b0100) sdram_backlog_writes++;
      end
      if (dut.sdram.access_go && dut.sdram.op_write && dut.sdram.op_last) sdram_entries++;
    end

  always @(posedge dut.host_clk)
    if (traffic_released && !dut.host_rst) begin
      host_cycles++;
      if (dut.link.framed_valid && dut.link.framed_ready) intake_words++;
      if (dut.link.intake.word_select != '0 && !dut.link.intake.stage_valid) intake_starved++;
    end

  // QUEUE LEVELS
  // The level register never reads more words than a queue holds. Each level
  // is reported once, when it first goes beyond.
  bit [1:0] level_reported = '0;

  always @(posedge eng_clk)
    if (!dut.eng_rst && !level_reported[0] && dut.write_level > 12'd512) begin
      level_reported[0] = 1'b1;
      error($sformatf("write_level reads %0d, the write queue holds 512 words", dut.write_level));
    end

  always @(posedge dut.host_clk)
    if (!dut.host_rst && !level_reported[1] && dut.read_level > 12'd512) begin
      level_reported[1] = 1'b1;
      error($sformatf("read_level reads %0d, the read queue holds 512 words", dut.read_level));
    end

  // VERDICT QUEUE HOLD
  // Edges of verdict_almost_full, every event the engine takes and every
  // release the mover hands over, each with the entries in use. Only
  // EV_RELEASE may be taken while the flag is asserted.
  logic       almost_full_before [2] = '{1'b1, 1'b1};
  longint     almost_full_most [2] = '{0, 0};   // entries in use, highest while asserted
  longint     events_held [2] = '{0, 0};        // cycles a held event was on offer

  for (genvar group = 0; group < 2; group++) begin : g_hold
    always @(posedge eng_clk)
      if (dut.eng_rst) begin
        almost_full_before[group] <= 1'b1;
      end else begin
        longint level;
        level = longint'(10'(dut.g_group[group].mover.vq_write - dut.g_group[group].mover.vq_done));
        if (dut.verdict_almost_full[group] &&
            (!almost_full_before[group] || level > almost_full_most[group]))
          almost_full_most[group] = level;
        if (dut.verdict_almost_full[group] != almost_full_before[group])
          $fwrite(tb_file, "almost_full %0d %s %0d level %0d most %0d\n", group,
                  dut.verdict_almost_full[group] ? "rise" : "fall", $time, level,
                  almost_full_most[group]);
        almost_full_before[group] <= dut.verdict_almost_full[group];

        if (dut.event_valid[group] && dut.verdict_almost_full[group] &&
            dut.event_in[group].op != EV_RELEASE)
          events_held[group]++;

        if (dut.event_valid[group] && dut.event_ready[group]) begin
          $fwrite(tb_file, "engine_event %0d %0d op %0d conn %0d almost_full %0d level %0d\n",
                  group, $time, dut.event_in[group].op, dut.event_in[group].conn,
                  dut.verdict_almost_full[group], level);
          if (dut.verdict_almost_full[group] && dut.event_in[group].op != EV_RELEASE)
            error($sformatf("group %0d took event op %0d while verdict_almost_full was asserted",
                            group, dut.event_in[group].op));
        end

        if (dut.release_valid[group] && dut.release_ready[group])
          $fwrite(tb_file, "release_out %0d %0d conn %0d almost_full %0d level %0d\n", group,
                  $time, dut.release_conn[group], dut.verdict_almost_full[group], level);
      end
  end

  // ARBITER WAIT
  // The eng_clk cycle in which each port summary is first offered and the
  // one in which it is taken, and the cycle of every event taken, with a mark
  // at each eng_clk reset. The checker takes the grant of a summary as the
  // cycle before its take, because the port takes it in the cycle after the
  // grant, and the grant of an event as the cycle it is taken.
  longint     arbiter_cycle = 0;
  logic [7:0] summary_offered = '0;
  logic       arbiter_reset_before = 1'b0;

  always @(posedge eng_clk) begin
    arbiter_cycle++;
    if (dut.eng_rst) begin
      if (!arbiter_reset_before) $fwrite(tb_file, "arb reset %0d\n", arbiter_cycle);
      summary_offered = '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (dut.summary_valid[port] && !summary_offered[port]) begin
          $fwrite(tb_file, "arb offer %0d %0d %0d\n", port, arbiter_cycle, $time);
          summary_offered[port] = 1'b1;
        end
        if (dut.summary_valid[port] && dut.summary_ready[port]) begin
          $fwrite(tb_file, "arb take %0d %0d\n", port, arbiter_cycle);
          summary_offered[port] = 1'b0;
        end
      end
      for (int group = 0; group < 2; group++)
        if (dut.event_valid[group] && dut.event_ready[group])
          $fwrite(tb_file, "arb event %0d %0d\n", group, arbiter_cycle);
    end
    arbiter_reset_before = dut.eng_rst;
  end

  task automatic write_stage_rates(input string moment);
    $fwrite(tb_file, "rates %s at %0d eng %0d sdram %0d host %0d\n", moment, $time, eng_cycles,
            sdram_cycles, host_cycles);
    for (int group = 0; group < 2; group++)
      $fwrite(tb_file, "rates %s mover %0d busy %0d stream %0d credit %0d reads %0d verdicts %0d ring %0d queue_most %0d records %0d record_held %0d writes %0d write_held %0d full %0d other %0d record_on_ring %0d blocked %0d\n",
              moment, group, mover_busy[group], mover_stream[group], mover_credit[group],
              mover_reads[group], mover_verdicts[group], mover_ring_verdicts[group],
              queue_most[group], record_moved[group], record_held[group], write_moved[group],
              write_held[group], write_full[group], write_other[group], record_on_ring[group],
              intake_blocked[group]);
    $fwrite(tb_file, "rates %s queue level_sum %0d level_most %0d\n", moment, write_level_sum,
            write_level_most);
    $fwrite(tb_file, "rates %s controller activate %0d precharge %0d write %0d read %0d refresh %0d write_waiting %0d entries %0d backlog %0d backlog_writes %0d\n",
            moment, sdram_activates, sdram_precharges, sdram_writes, sdram_reads, sdram_refreshes,
            sdram_write_waiting, sdram_entries, sdram_backlog, sdram_backlog_writes);
    $fwrite(tb_file, "rates %s intake words %0d starved %0d replay_held %0d\n", moment,
            intake_words, intake_starved, replay_held);
  endtask

  // With +rate_window=N the figures are also written every N us.
  initial begin
    longint window_us;
    if ($value$plusargs("rate_window=%d", window_us)) begin
      wait (traffic_released);
      forever begin
        #(window_us * 1_000_000);
        write_stage_rates("window");
      end
    end
  end

  always @(posedge eng_clk)
    if (!refusal_seen && traffic_released) begin
      longint dropped = 0;
      for (int port = 0; port < 8; port++) dropped += longint'(dut.rx_dropped[port]);
      if (dropped != 0) begin
        refusal_seen = 1'b1;
        write_stage_rates("refusal");
      end
    end
`endif

  // FULL-RATE SENDER
  // With option resend=1 the testbench sends the PHY stimulus itself and
  // resends a segment that the design refused or lost, as a TCP sender with
  // SACK would. The PHY models keep their receive clocks and transmit logs,
  // and the rx lines of every frame sent go into the port logs as before.
  //
  // A segment is taken as lost when three segments of its connection that
  // were sent after it have been SACKed (the duplicate threshold of
  // RFC 6675, counted in send order as RFC 8985 does), or when no ACK or
  // SACK block has covered it within SENDER_RTO_PS of its sending. The
  // timeout is scaled to the run and doubles with each resend of it. A
  // SACKed segment at the cumulative ACK is resent after the same time,
  // since the engine may evict an interval it has reported.
  localparam longint SENDER_RTO_PS   = 250_000_000;
  localparam longint SENDER_SCAN_PS  = 5_000_000;
  localparam int     SENDER_DUP      = 3;
  localparam longint SENDER_QUARTER  = 2000;
  localparam logic [3:0] SENDER_IDLE = 4'hD;

  typedef struct {
    int      frame;          // planned frame of the port
    int      key;            // TCP source port of the connection
    int      seq;
    int      length;
    int      order;          // transmissions of the connection before this one
    longint  sent_ps;
    int      resends;
    bit      sacked;
    bit      queued;
    string   cause;
  } sender_segment_t;

  logic [7:0]  sender_ctl = '0;
  logic [31:0] sender_rxd = {8{SENDER_IDLE}};

  assign rgmii_rx_ctl = sender_on ? sender_ctl : phy_rx_ctl;
  assign rgmii_rxd    = sender_on ? sender_rxd : phy_rxd;

  function automatic bit seq_before(input int left, input int right);
    return left - right < 0;
  endfunction

  function automatic int byte_of(input string hex, input int index);
    int value;
    void'($sscanf(hex.substr(2 * index, 2 * index + 1), "%h", value));
    return value;
  endfunction

  // The option is looked up in the run's meta.json, one key a line.
  initial begin
    int    meta_file, value;
    string line, key;
    #1;
    meta_file = $fopen({run_dir, "/meta.json"}, "r");
    if (meta_file != 0) begin
      while ($fgets(line, meta_file) != 0)
        if (line.len() < 40 && $sscanf(line, "%s %d", key, value) == 2 && key == "\"resend\":")
          sender_on = value != 0;
      $fclose(meta_file);
    end
    sender_known = 1'b1;
  end

  for (genvar port = 0; port < 8; port++) begin : g_sender
    string           planned_id [$];
    string           planned_hex [$];
    int              planned_gap [$];
    longint          planned_ps [$];
    sender_segment_t outstanding [$];
    int              una [int];
    longint          una_ps [int];
    int              sent_count [int];
    int              resent_count [int];
    int              fast_count [int];
    int              timeout_count [int];
    int              top [int];             // end of the highest byte sent
    int              frames_out = 0;

    task automatic put_byte(input logic [7:0] value, input bit valid);
      @(negedge rgmii_rxc[port]);
      #(SENDER_QUARTER);
      sender_rxd[4*port +: 4] = valid ? value[3:0] : SENDER_IDLE;
      sender_ctl[port] = valid;
      @(posedge rgmii_rxc[port]);
      #(SENDER_QUARTER);
      sender_rxd[4*port +: 4] = valid ? value[7:4] : SENDER_IDLE;
    endtask

    // Connection key, sequence number and payload length of a stored frame
    // without a VLAN tag, or key -1 for any other frame.
    function automatic void segment_fields(input string hex, output int key, output int seq,
                                           output int length);
      int ip, tcp;
      key = -1;
      seq = 0;
      length = 0;
      ip = 8 + 14;
      if (byte_of(hex, 20) != 8'h08 || byte_of(hex, 21) != 8'h00 || byte_of(hex, ip + 9) != 6)
        return;
      tcp = ip + 4 * (byte_of(hex, ip) & 15);
      key = 256 * byte_of(hex, tcp) + byte_of(hex, tcp + 1);
      for (int index = 0; index < 4; index++) seq = 256 * seq + byte_of(hex, tcp + 4 + index);
      length = 256 * byte_of(hex, ip + 2) + byte_of(hex, ip + 3) - (tcp - ip) -
               4 * (byte_of(hex, tcp + 12) >> 4);
    endfunction

    // PLANNED FRAMES
    initial begin
      int     stimulus_file, code, gap, error_byte, cut_bytes;
      string  line, keyword, identifier, hex;
      longint not_before;
      wait (sender_known);
      if (sender_on) begin
        stimulus_file = $fopen($sformatf("%s/phy%0d.txt", run_dir, port), "r");
        if (stimulus_file == 0) $fatal(1, "tb_top: cannot open the stimulus of port %0d", port);
        while ($fgets(line, stimulus_file) != 0) begin
          code = $sscanf(line, "%s", keyword);
          if (keyword == "end") break;
          code = $sscanf(line, "%s %s %d %d %d %d %s", keyword, identifier, gap, not_before,
                         error_byte, cut_bytes, hex);
          if (keyword != "frame" || code != 7 || error_byte >= 0 || cut_bytes >= 0)
            $fatal(1, "tb_top: the sender of port %0d takes whole frames only: %s", port, line);
          planned_id.push_back(identifier);
          planned_hex.push_back(hex);
          planned_gap.push_back(gap);
          planned_ps.push_back(not_before * 1000);
        end
        $fclose(stimulus_file);
      end
    end

    // SEND
    // A queued resend goes ahead of the next planned frame, after the same gap.
    initial begin
      int     frame, pick, key, seq, length;
      int     gap_sent = 0;
      longint first_ps, last_ps, not_before;
      string  identifier, hex;
      wait (sender_known);
      if (sender_on) begin
        wait (traffic_released);
        forever begin
          pick = -1;
          foreach (outstanding[index])
            if (outstanding[index].queued) begin
              pick = index;
              break;
            end
          if (pick >= 0) begin
            frame = outstanding[pick].frame;
            outstanding[pick].resends++;
            identifier = $sformatf("%s_r%0d", planned_id[frame], outstanding[pick].resends);
            not_before = 0;
            $fwrite(tb_file, "resend %0d %0d %s %s seq %0d\n", port, $time, identifier,
                    outstanding[pick].cause, outstanding[pick].seq);
          end else if (frames_out < planned_id.size()) begin
            frame = frames_out;
            frames_out++;
            identifier = planned_id[frame];
            not_before = planned_ps[frame] + shift_ps;
          end else begin
            put_byte(8'h00, 1'b0);
            continue;
          end

          hex = planned_hex[frame];
          for (int index = gap_sent; index < planned_gap[frame]; index++) put_byte(8'h00, 1'b0);
          gap_sent = 0;
          while ($time < not_before) put_byte(8'h00, 1'b0);
          for (int index = 0; 2 * index + 1 < hex.len(); index++) begin
            put_byte(8'(byte_of(hex, index)), 1'b1);
            if (index == 0) first_ps = $time - SENDER_QUARTER;
          end

          // The last nibble is held until its falling edge, which ends the
          // frame and starts the first byte of the next gap.
          @(negedge rgmii_rxc[port]);
          last_ps = $time;
          #(SENDER_QUARTER);
          sender_rxd[4*port +: 4] = SENDER_IDLE;
          sender_ctl[port] = 1'b0;
          @(posedge rgmii_rxc[port]);
          #(SENDER_QUARTER);
          gap_sent = 1;
          $fwrite(g_phy[port].phy.log_file, "rx %s %0d %0d %0d\n", identifier, first_ps, last_ps,
                  hex.len() / 2);

          segment_fields(hex, key, seq, length);
          if (key < 0) continue;
          if (!sent_count.exists(key)) begin
            sent_count[key] = 0;
            resent_count[key] = 0;
            fast_count[key] = 0;
            timeout_count[key] = 0;
            top[key] = seq;
          end
          if (pick >= 0) begin
            // The entry may have been acknowledged while it was on the wire.
            pick = -1;
            foreach (outstanding[index])
              if (outstanding[index].frame == frame) pick = index;
            resent_count[key]++;
            if (pick >= 0) begin
              outstanding[pick].queued = 1'b0;
              outstanding[pick].sacked = 1'b0;
              outstanding[pick].sent_ps = $time;
              outstanding[pick].order = sent_count[key];
            end
          end else if (!una.exists(key) || seq_before(una[key], seq + length)) begin
            outstanding.push_back('{frame: frame, key: key, seq: seq, length: length,
                                    order: sent_count[key], sent_ps: $time, resends: 0,
                                    sacked: 1'b0, queued: 1'b0, cause: ""});
          end
          if (seq_before(top[key], seq + length)) top[key] = seq + length;
          sent_count[key]++;
        end
      end
    end

    // ACKNOWLEDGMENTS
    // Every frame of the port's transmit side is sampled as the PHY model
    // does, and the ACK number and SACK blocks of each TCP frame are taken.
    task automatic take_ack(input logic [7:0] data [$]);
      int start, ip, tcp, options_end, key, ack, left, right, kind, size, later;
      start = 0;
      while (start < data.size() && data[start] != 8'hD5) start++;
      start++;
      ip = start + 14;
      if (data.size() < ip + 40 || {data[start + 12], data[start + 13]} != 16'h0800 ||
          data[ip + 9] != 8'd6)
        return;
      tcp = ip + 4 * int'(data[ip][3:0]);
      key = int'({data[tcp + 2], data[tcp + 3]});
      ack = int'({data[tcp + 8], data[tcp + 9], data[tcp + 10], data[tcp + 11]});
      if (!sent_count.exists(key) || !data[tcp + 13][4]) return;

      if (!una.exists(key) || seq_before(una[key], ack)) begin
        una[key] = ack;
        una_ps[key] = $time;
        for (int index = outstanding.size() - 1; index >= 0; index--)
          if (outstanding[index].key == key &&
              !seq_before(ack, outstanding[index].seq + outstanding[index].length))
            outstanding.delete(index);
      end

      options_end = tcp + 4 * int'(data[tcp + 12][7:4]);
      for (int index = tcp + 20; index < options_end && index < data.size();) begin
        kind = data[index];
        if (kind == 0) break;
        if (kind == 1) begin
          index++;
          continue;
        end
        size = data[index + 1];
        if (size < 2) break;
        if (kind == 5)
          for (int block = index + 2; block + 8 <= index + size; block += 8) begin
            left = int'({data[block], data[block + 1], data[block + 2], data[block + 3]});
            right = int'({data[block + 4], data[block + 5], data[block + 6], data[block + 7]});
            foreach (outstanding[entry])
              if (outstanding[entry].key == key && !seq_before(outstanding[entry].seq, left) &&
                  !seq_before(right, outstanding[entry].seq + outstanding[entry].length))
                outstanding[entry].sacked = 1'b1;
          end
        index += size;
      end

      foreach (outstanding[entry])
        if (outstanding[entry].key == key && !outstanding[entry].sacked &&
            !outstanding[entry].queued) begin
          later = 0;
          foreach (outstanding[other])
            if (outstanding[other].key == key && outstanding[other].sacked &&
                outstanding[other].order > outstanding[entry].order)
              later++;
          if (later >= SENDER_DUP) begin
            outstanding[entry].queued = 1'b1;
            outstanding[entry].cause = "sack";
            fast_count[key]++;
          end
        end
    endtask

    initial begin
      logic [3:0] low, high;
      logic       enable;
      logic [7:0] data [$];
      wait (sender_known);
      if (sender_on)
        forever begin
          @(posedge rgmii_txc[port]);
          #(SENDER_QUARTER);
          low = rgmii_txd[4*port +: 4];
          enable = rgmii_tx_ctl[port];
          @(negedge rgmii_txc[port]);
          #(SENDER_QUARTER);
          high = rgmii_txd[4*port +: 4];
          if (enable) begin
            data.push_back({high, low});
          end else if (data.size() != 0) begin
            take_ack(data);
            data.delete();
          end
        end
    end

    // TIMEOUTS
    initial begin
      wait (sender_known);
      if (sender_on) begin
        wait (traffic_released);
        forever begin
          #(SENDER_SCAN_PS);
          foreach (outstanding[entry]) begin
            sender_segment_t item;
            item = outstanding[entry];
            if (item.queued || $time - item.sent_ps < SENDER_RTO_PS << item.resends) continue;
            if (item.sacked && !(una.exists(item.key) && una[item.key] == item.seq &&
                                 $time - una_ps[item.key] >= SENDER_RTO_PS))
              continue;
            outstanding[entry].queued = 1'b1;
            outstanding[entry].cause = item.sacked ? "reneged" : "timeout";
            timeout_count[item.key]++;
          end
        end
      end
    end

    // Each connection's figures, and the segments still unacknowledged at the end
    initial begin
      wait (stopping);
      if (sender_on) begin
        foreach (sent_count[key])
          $fwrite(tb_file, "sender %0d %0d sent %0d resent %0d sack %0d timeout %0d una %0d top %0d\n",
                  port, key, sent_count[key], resent_count[key], fast_count[key],
                  timeout_count[key], una.exists(key) ? una[key] : 0, top[key]);
        foreach (outstanding[entry])
          $fwrite(tb_file, "sender_open %0d %0d seq %0d length %0d resends %0d sacked %0d\n",
                  port, outstanding[entry].key, outstanding[entry].seq,
                  outstanding[entry].length, outstanding[entry].resends,
                  outstanding[entry].sacked);
      end
    end
  end

`ifndef TOE_NETLIST
  // Every refusal with the port's last frame, and the stage figures every
  // 100 us, so the stage that fills first shows in a full-rate run.
  logic [8:0] dropped_before [8] = '{default: '0};

  always @(posedge eng_clk)
    if (sender_on && traffic_released && !dut.eng_rst)
      for (int port = 0; port < 8; port++) begin
        if (dut.rx_dropped[port] != dropped_before[port])
          $fwrite(tb_file, "refusal %0d %0d count %0d summary %0d mover %0d verdicts %0d write_level %0d record %0d%0d\n",
                  port, $time, dut.rx_dropped[port], dut.summary_valid[port],
                  port < 4 ? dut.g_group[0].mover.state : dut.g_group[1].mover.state,
                  port < 4 ? 10'(dut.g_group[0].mover.vq_write - dut.g_group[0].mover.vq_done)
                           : 10'(dut.g_group[1].mover.vq_write - dut.g_group[1].mover.vq_done),
                  dut.write_level, dut.record_valid[port / 4], dut.record_ready[port / 4]);
        dropped_before[port] <= dut.rx_dropped[port];
      end

  // A refusal at the start of a frame (the store still busy with the one
  // before) or at its end (no room left), with the store's words in use.
  for (genvar port = 0; port < 8; port++) begin : g_refusal
    always @(posedge dut.g_port[port].unit.rx_clk)
      if (sender_on && (dut.g_port[port].unit.refused || dut.g_port[port].unit.dropped))
        $fwrite(tb_file, "refusal_kind %0d %0d %s used %0d\n", port, $time,
                dut.g_port[port].unit.refused ? "busy" : "overflow",
                10'(dut.g_port[port].unit.store.committed_pointer -
                    dut.g_port[port].unit.store.release_pointer));
  end

  initial begin
    wait (sender_known);
    if (sender_on) begin
      wait (traffic_released);
      forever begin
        #(100_000_000);
        write_stage_rates("window");
      end
    end
  end
`endif

  initial begin
    longint when;
    #10;
    wait (limit_ps != 0 && traffic_released);
    when = limit_ps + shift_ps;
    if (when > $time) #(when - $time);
    stopping = 1'b1;
    wait (!register_busy);
    read_counters();
    $fwrite(tb_file, "host errors %0d accepted %0d duplicate %0d retrains %0d data %0d drain %0d delivered %0d other %0d aborted %0d consumed %0d\n",
            host.errors, host.frames_accepted, host.frames_duplicate, host.forward_retrains,
            host.records_data, host.records_drain, host.records_delivered, host.records_other,
            host.records_aborted, host.bytes_consumed);
    $fwrite(tb_file, "sdram errors %0d writes %0d reads %0d\n", sdram.errors, sdram.writes, sdram.reads);
`ifndef TOE_NETLIST
    for (int group = 0; group < 2; group++)
      $fwrite(tb_file, "mover %0d records %0d held %0d writes %0d held %0d\n", group,
              record_moved[group], record_held[group], write_moved[group], write_held[group]);
    $fwrite(tb_file, "replay words %0d held %0d\n", replay_moved, replay_held);
    for (int group = 0; group < 2; group++)
      $fwrite(tb_file, "events_held %0d cycles %0d\n", group, events_held[group]);
    write_stage_rates("end");
`endif
    $fwrite(tb_file, "end %0d errors %0d\n", $time, errors);
    g_phy[0].phy.close_log();
    g_phy[1].phy.close_log();
    g_phy[2].phy.close_log();
    g_phy[3].phy.close_log();
    g_phy[4].phy.close_log();
    g_phy[5].phy.close_log();
    g_phy[6].phy.close_log();
    g_phy[7].phy.close_log();
    $fclose(trace_file[0]);
    $fclose(trace_file[1]);
    $fclose(record_file);
    $fclose(write_file);
    $fclose(read_file);
    $fclose(tb_file);
    $display("tb_top: finished at %0t with %0d testbench errors", $time, errors);
    $finish;
  end

endmodule

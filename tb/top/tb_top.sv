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
    host_send_clk   <= #(HOST_SEND_PS) eclk_r;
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
  for (genvar port = 0; port < 8; port++) begin : g_phy
    rgmii_phy_model #(.PORT(port)) phy (
      .rxc(rgmii_rxc[port]), .rx_ctl(rgmii_rx_ctl[port]), .rxd(rgmii_rxd[4*port +: 4]),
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

  qspi_master_model qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  assign phy_mdio = 1'bz;

  // RUN FILES
  string run_dir;
  int    trace_file [2];
  int    record_file, write_file, tb_file;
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
    tb_file     = $fopen({run_dir, "/tb.txt"}, "w");
    if (record_file == 0 || write_file == 0 || tb_file == 0 || trace_file[0] == 0 ||
        trace_file[1] == 0)
      $fatal(1, "tb_top: cannot open the logs in %s", run_dir);
    $fwrite(record_file, "# host records in commit order\n");
    $fwrite(write_file, "# SDRAM writes as the part takes them\n");
  end

  // ENGINE TRACE
  // Summaries and events are queued as the engines take them, and each trace
  // pulse pairs the oldest one of its port or event queue with the slot.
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
            summary_queue[4 * group + port].push_back(dut.summary[4 * group + port]);
        if (dut.event_valid[group] && dut.event_ready[group])
          event_queue[group].push_back(dut.event_in[group]);
      end

      if (dut.g_group[group].engine.trace_valid) begin
        logic [1:0]  port;
        logic [10:0] conn;
        logic        full;
        port = dut.g_group[group].engine.trace_port;
        conn = dut.g_group[group].engine.trace_conn;
        full = dut.g_group[group].engine.trace_ack_full;
        case (dut.g_group[group].engine.trace_kind)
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
          2'd2: $fwrite(trace_file[group], "swp t%0d %0h %0h\n", $time, full, conn);
          default: error("trace_kind 3");
        endcase
      end
    end
  end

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
        default: ;
      endcase
    end
  end

  // RESET RULES
  // A port does not accept a transfer while the logic behind it is in reset.
  // The first edges are skipped, since a register takes its reset value only
  // at the first edge of its clock.
  localparam longint RULES_FROM_PS = 50_000;

  always @(posedge eng_clk)
    if (dut.eng_rst && $time > RULES_FROM_PS) begin
      if (dut.summary_ready != '0) error("summary_ready while eng_clk is in reset");
      if (dut.event_ready != '0) error("event_ready while eng_clk is in reset");
      if (dut.record_ready != '0) error("record_ready while eng_clk is in reset");
      if (dut.write_ready != '0) error("write_ready while eng_clk is in reset");
      if (dut.drain_ready != '0) error("drain_ready while eng_clk is in reset");
      if (dut.control_ready != '0) error("control_ready while eng_clk is in reset");
      if (dut.verdict_valid != '0) error("verdict_valid while eng_clk is in reset");
      if (dut.ack_valid != '0) error("ack_valid while eng_clk is in reset");
    end

  always @(posedge dut.host_clk)
    if (dut.host_rst && dut.drain_record_ready && $time > RULES_FROM_PS)
      error("drain_record_ready while host_clk is in reset");

  // The first transfer after each reset ends is logged with its distance in
  // cycles, which shows an access in the first cycle after the release.
  logic [4:0] domain_reset, domain_reset_before;
  int         since_release [5];

  assign domain_reset = {dut.host_rst_l, dut.host_rst, dut.eng_rst, dut.sdram_rst, dut.tx_rst};

  always @(posedge eng_clk) begin
    for (int domain = 0; domain < 5; domain++) begin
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

  // REGISTER ACCESS
  // Events and soft resets go through the register bus. While rtl/regs has
  // no register bus, the stand-in takes them as task calls.
  task automatic send_event(input int group, input event_t value);
`ifdef TB_REG_STUB
    dut.registers.send_event(group, value);
`else
    $fatal(1, "tb_top: no register map for events");
`endif
  endtask

  task automatic set_soft_reset(input int domain, input logic value);
`ifdef TB_REG_STUB
    dut.registers.set_soft_reset(domain, value);
`else
    $fatal(1, "tb_top: no register map for soft resets");
`endif
  endtask

  task automatic set_rx_soft_reset(input int port, input logic value);
`ifdef TB_REG_STUB
    dut.registers.set_rx_soft_reset(port, value);
`else
    $fatal(1, "tb_top: no register map for soft resets");
`endif
  endtask

  // An eng_clk reset comes from a loss of PLL_ENG lock, because the soft
  // reset of eng_clk resets its own register and ends at once.
  task automatic hold_reset(input int domain, input longint duration);
    $fwrite(tb_file, "reset %0d %0d %0d\n", domain, $time, duration);
    if (domain == 2) lock_eng = 1'b0;
    else set_soft_reset(domain, 1'b1);
    #(duration);
    if (domain == 2) lock_eng = 1'b1;
    else set_soft_reset(domain, 1'b0);
  endtask

  task automatic hold_rx_reset(input int port, input longint duration);
    $fwrite(tb_file, "rxreset %0d %0d %0d\n", port, $time, duration);
    set_rx_soft_reset(port, 1'b1);
    #(duration);
    set_rx_soft_reset(port, 1'b0);
  endtask

  // COMMANDS
  function automatic int domain_number(input string name);
    case (name)
      "tx":     return 0;
      "sdram":  return 1;
      "eng":    return 2;
      "host":   return 3;
      "host_l": return 4;
      default:  return -1;
    endcase
  endfunction

  function automatic logic [7:0] hex_byte(input string text, input int index);
    logic [7:0] value;
    void'($sscanf(text.substr(2 * index, 2 * index + 1), "%h", value));
    return value;
  endfunction

  initial begin
    int     command_file, code;
    string  line, keyword, word, text;
    longint when, duration;
    int     port, group, count;
    real    ppm;
    logic [47:0]  mac;
    logic [282:0] event_value;
    logic [76:0]  credit_value;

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
      end else if (keyword == "mac") begin
        code = $sscanf(line, "%s %d %h", keyword, port, mac);
        if (dut.local_mac[port] !== mac)
          error($sformatf("port %0d local_mac %h, scenario expects %h", port, dut.local_mac[port], mac));
      end else if (keyword == "at") begin
        code = $sscanf(line, "%s %d %s", keyword, when, word);
        when *= 1000;
        if (when > $time) #(when - $time);
        $fwrite(tb_file, "command %0d %s", $time, line);
        if (word == "event") begin
          code = $sscanf(line, "%s %d %s %d %h", keyword, when, word, group, event_value);
          send_event(group, event_t'(event_value));
        end else if (word == "credit") begin
          code = $sscanf(line, "%s %d %s %h", keyword, when, word, credit_value);
          host.send_credit(credit_value);
        end else if (word == "control") begin
          logic [7:0] bytes [$];
          code = $sscanf(line, "%s %d %s %d %s", keyword, when, word, port, text);
          for (int index = 0; 2 * index + 1 < text.len(); index++) bytes.push_back(hex_byte(text, index));
          host.send_control(3'(port), bytes);
        end else if (word == "reset") begin
          code = $sscanf(line, "%s %d %s %s %d", keyword, when, word, text, duration);
          if (domain_number(text) < 0) $fatal(1, "tb_top: unknown domain %s", text);
          fork
            hold_reset(domain_number(text), duration * 1000);
          join_none
        end else if (word == "rxreset") begin
          code = $sscanf(line, "%s %d %s %d %d", keyword, when, word, port, duration);
          fork
            hold_rx_reset(port, duration * 1000);
          join_none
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
      end else if (keyword == "done") begin
        break;
      end else begin
        $fatal(1, "tb_top: unknown line '%s'", line);
      end
    end
    $fclose(command_file);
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
  initial begin
    #10;
    wait (limit_ps != 0);
    if (limit_ps > $time) #(limit_ps - $time);
    for (int port = 0; port < 8; port++)
      $fwrite(tb_file, "counters %0d frames %0d dropped %0d bad_fcs %0d bad_sum %0d acks %0d up %0d\n",
              port, dut.rx_frames[port], dut.rx_dropped[port], dut.rx_bad_fcs[port],
              dut.rx_bad_sum[port], dut.tx_acks[port], dut.port_up[port]);
    $fwrite(tb_file, "link up %0d retrains %0d\n", dut.link_up, dut.retrain_count);
    $fwrite(tb_file, "host errors %0d accepted %0d duplicate %0d retrains %0d data %0d drain %0d delivered %0d other %0d aborted %0d consumed %0d\n",
            host.errors, host.frames_accepted, host.frames_duplicate, host.forward_retrains,
            host.records_data, host.records_drain, host.records_delivered, host.records_other,
            host.records_aborted, host.bytes_consumed);
    $fwrite(tb_file, "sdram errors %0d writes %0d reads %0d\n", sdram.errors, sdram.writes, sdram.reads);
    $fwrite(tb_file, "ecc %0d %0d %0d %0d\n", dut.ecc_corrected[0], dut.ecc_failed[0],
            dut.ecc_corrected[1], dut.ecc_failed[1]);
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
    $fclose(tb_file);
    $display("tb_top: finished at %0t with %0d testbench errors", $time, errors);
    $finish;
  end

endmodule

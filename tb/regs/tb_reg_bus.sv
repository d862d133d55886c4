// Register bus alone: counter snapshots, written words, reset pulses and debug reads against a model.
`timescale 1ps / 1ps

module tb_reg_bus;
  import toe_pkg::*;

`ifdef TB_FAST_SCK
  localparam longint SCK_HALF_PS = 11_111;     // one eng_clk cycle, outside the specification
`else
  localparam longint SCK_HALF_PS = 33_334;
`endif
  localparam int ROUNDS = 120;

  logic clk = 1'b0;
  logic base_rst = 1'b1;              // power-on reset
  logic engine_request = 1'b1;        // eng_clk reset from outside the bus
  logic rst;

  always #5_555 clk = !clk;

  // PORT COUNTERS
  // Each counter steps by 0 to 7 a cycle, the most a port counter can, in
  // bursts of full rate and quiet spells, and restarts from zero on a reset.
  logic [31:0] model [PORTS][5];
  logic [31:0] reference [PORTS][5];
  int          burst_cycles = 0;
  bit          full_rate = 1'b0;

  initial
    for (int port = 0; port < PORTS; port++)
      for (int c = 0; c < 5; c++) model[port][c] = '0;

  always @(posedge clk) begin
    if (burst_cycles == 0) begin
      burst_cycles <= $urandom_range(2000, 50);
      full_rate    <= $urandom_range(1, 0) == 1;
    end else begin
      burst_cycles <= burst_cycles - 1;
    end
    for (int port = 0; port < PORTS; port++)
      for (int c = 0; c < 5; c++)
        if (rst) model[port][c] <= '0;
        else     model[port][c] <= model[port][c] + 32'(full_rate ? 7 - $urandom_range(1, 0)
                                                               : $urandom_range(7, 0) == 0);
    if (dut.snapshot) reference <= model;
  end

  // The hash counts are a free-running stamp and its complement, so that a
  // word read from the wrong group or the wrong snapshot differs.
  logic [15:0] hash_stamp = '0;
  logic [15:0] hash_count [2], hash_reference [2];

  assign hash_count = '{hash_stamp, ~hash_stamp};

  always @(posedge clk) begin
    hash_stamp <= hash_stamp + 16'd1;
    if (dut.snapshot) hash_reference <= hash_count;
  end

  logic [8:0] frames_low [PORTS], dropped_low [PORTS], bad_fcs_low [PORTS];
  logic [8:0] bad_sum_low [PORTS], acks_low [PORTS];

  always_comb
    for (int port = 0; port < PORTS; port++) begin
      frames_low[port]  = model[port][0][8:0];
      dropped_low[port] = model[port][1][8:0];
      bad_fcs_low[port] = model[port][2][8:0];
      bad_sum_low[port] = model[port][3][8:0];
      acks_low[port]    = model[port][4][8:0];
    end

  // DEVICE
  logic                qspi_sck, qspi_cs_n;
  wire  [3:0]          qspi_io;
  logic [3:0]          io_out, io_oe;
  logic [1:0]          event_valid;
  event_t              event_out [2];
  logic [1:0]          read_row_valid = '0;
  logic [LIST_ROW_W-1:0] read_row_index = '0;
  interval_t [LIST_LANES-1:0] read_row [2];
  logic [1:0]          read_valid = '0;
  context_t            read_context [2];
  interval_t [NIV-1:0] read_intervals [2];
  logic                result_select;
  logic [$clog2(4 + 2 * NIV)-1:0] result_index;
  logic [31:0]         result_word [2];
  logic [47:0]         local_mac [PORTS];
  logic [4:0]          soft_reset;
  logic [PORTS-1:0]    rx_soft_reset;
  logic [15:0]         ecc_count [2];

  // ENG_CLK RESET LOOP
  // Wired as at the top level: eng_rst asserts at once with base_rst, an
  // outside request or the bus's own eng_clk pulse, and is released three
  // cycles after the last of them falls. The bus takes it through one copy.
  logic       eng_source;
  logic [2:0] eng_sync;
  logic       eng_rst, bus_rst;

  assign eng_source = base_rst || engine_request || soft_reset[2];
  assign eng_rst    = eng_sync[2];
  assign rst        = bus_rst;

  always_ff @(posedge clk or posedge eng_source)
    if (eng_source) eng_sync <= '1;
    else            eng_sync <= {eng_sync[1:0], 1'b0};

  always_ff @(posedge clk or posedge eng_rst)
    if (eng_rst) bus_rst <= 1'b1;
    else         bus_rst <= eng_rst;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign qspi_io[lane] = io_oe[lane] ? io_out[lane] : 1'bz;
  end

  assign ecc_count = '{default: '0};

  qspi_master_model #(.HALF_PERIOD_PS(SCK_HALF_PS)) qspi (
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  reg_bus dut (
    .clk, .rst, .base_rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out(io_out), .qspi_io_oe(io_oe),
    .event_valid, .event_ready(2'b00), .event_out,
    .read_valid, .result_select, .result_index, .result_word,
    .local_mac, .soft_reset, .rx_soft_reset,
    .port_up('0),
    .rx_frames(frames_low), .rx_dropped(dropped_low), .rx_bad_fcs(bad_fcs_low),
    .rx_bad_sum(bad_sum_low), .tx_acks(acks_low),
    .ecc_corrected(ecc_count), .ecc_failed(ecc_count), .hash_failed(hash_count),
    .link_up(1'b0), .retrain_count('0), .write_level('0), .read_level('0)
  );

  for (genvar g = 0; g < 2; g++) begin : g_result
    read_result result (
      .clk, .rst,
      .read_row_valid(read_row_valid[g]),
      .read_row_index,
      .read_row(read_row[g]),
      .read_context(read_context[g]),
      .read_valid(read_valid[g]),
      .word_select(result_select),
      .word_index(result_index),
      .word(result_word[g])
    );
  end

  // RESET PULSES
  // Every bit of the reset register must run for exactly 16 cycles.
  logic [12:0] pulse_bits;
  int          pulse_length [13];
  int          errors = 0;
  int          pulses_checked = 0;

  assign pulse_bits = {soft_reset, rx_soft_reset};

  always @(posedge clk)
    for (int k = 0; k < 13; k++)
      if (pulse_bits[k]) begin
        pulse_length[k] <= pulse_length[k] + 1;
      end else begin
        if (pulse_length[k] != 0 && pulse_length[k] != 16) begin
          $display("ERROR: reset bit %0d ran %0d cycles", k, pulse_length[k]);
          errors++;
        end
        if (pulse_length[k] != 0) pulses_checked++;
        pulse_length[k] <= 0;
      end

  // SEQUENCE
  logic [31:0] words [$];
  logic [31:0] written [32];
  bit          written_since_reset [32];
  int          counters_checked = 0;
  int          reads_checked = 0;
  int          interrupted = 0;

  // DEBUG READS
  // Both groups offer new contents before and after each report, in which one
  // group or both take theirs. The last reporter is read back.
  localparam int RESULT_WORDS = 4 + 2 * NIV;

  logic [31:0] result_model [2][RESULT_WORDS];
  bit          result_valid = 1'b0;
  bit          result_group;

  task automatic offer_results();
    for (int g = 0; g < 2; g++) begin
      read_context[g] = {$urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < NIV; i++) read_intervals[g][i] = {$urandom, $urandom};
    end
  endtask

  // The offers change at the falling edge, clear of the sampling edge. As
  // from the engine, the list comes a row a cycle with the context at row 0,
  // and read_valid comes with the last row. The context changes after row 0.
  task automatic send_rows(input logic [1:0] groups, input int rows);
    for (int row = 0; row < rows; row++) begin
      read_row_valid = groups;
      read_row_index = LIST_ROW_W'(row);
      for (int g = 0; g < 2; g++) read_row[g] = read_intervals[g][LIST_LANES*row +: LIST_LANES];
      read_valid = row == LIST_ROWS - 1 ? groups : '0;
      @(negedge clk);
      read_context = '{default: '0};
    end
    read_row_valid = '0;
    read_valid = '0;
  endtask

  task automatic report_result(input logic [1:0] groups);
    context_t context_sent [2];
    @(negedge clk);
    offer_results();
    context_sent = read_context;
    send_rows(groups, LIST_ROWS);
    for (int g = 0; g < 2; g++)
      if (groups[g]) begin
        for (int k = 0; k < 4; k++) result_model[g][k] = context_sent[g][32*k +: 32];
        for (int k = 0; k < 2 * NIV; k++)
          result_model[g][4 + k] = read_intervals[g][k / 2][32*(k % 2) +: 32];
      end
    result_valid = 1'b1;
    result_group = !groups[0];
    offer_results();
  endtask

  // A reset in the middle of the copy must leave the last whole result.
  task automatic interrupt_result(input logic [1:0] groups);
    @(negedge clk);
    offer_results();
    send_rows(groups, $urandom_range(LIST_ROWS - 1, 0));
    interrupted++;
  endtask

  task automatic check_result();
    qspi.read_words(16'h0005, 1, words);
    check_word("read_state", words[0], {16'h0, 8'(NIV), 6'h0, result_group, result_valid});
    // one word past the result reads zero
    qspi.read_words(16'h0100, RESULT_WORDS + 1, words);
    for (int k = 0; k <= RESULT_WORDS; k++)
      check_word($sformatf("result word %0d of group %0d", k, result_group), words[k],
                 k < RESULT_WORDS ? result_model[result_group][k] : 32'h0);
    reads_checked++;
  endtask

  task automatic check_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR: %s reads %08h, expected %08h", what, seen, expected);
      errors++;
    end
  endtask

  // The MAC words and local_mac are kept, and the event staging words clear.
  task automatic engine_reset();
    @(posedge clk) engine_request <= 1'b1;
    repeat ($urandom_range(40, 1)) @(posedge clk);
    engine_request <= 1'b0;
    for (int k = 16; k < 32; k++) written_since_reset[k] = 1'b0;
    result_valid = 1'b0;
    wait (!rst);
  endtask

  // ENG_CLK PULSE
  // A write with the eng_clk bit resets the bus through the loop above. Every
  // pulse written with it must still run 16 cycles, which the pulse check
  // sees, and local_mac must not move from the write until the bus is out
  // of reset.
  int engine_pulses = 0;
  int engine_pulse_cycles = 0;
  int mac_cycles_checked = 0;
  int macs_set = 0;             // nonzero local_mac values across the pulses

  task automatic engine_pulse();
    logic [47:0] mac_before [PORTS];
    bit          started;
    int          waited, cycles;
    mac_before = local_mac;
    for (int port = 0; port < PORTS; port++) if (local_mac[port] != '0) macs_set++;
    words = '{32'(($urandom & 32'h1FFF) | 32'h400)};
    fork
      qspi.write_words(16'h0002, words);
      begin
        started = 1'b0;
        waited  = 0;
        cycles  = 0;
        while (!started || rst || soft_reset != '0 || rx_soft_reset != '0) begin
          @(negedge clk);
          if (soft_reset[2]) started = 1'b1;
          if (started) cycles++;
          else if (waited++ == 4000) begin
            $display("ERROR: no eng_clk pulse within 4000 cycles of the write");
            errors++;
            break;
          end
          for (int port = 0; port < PORTS; port++)
            if (local_mac[port] !== mac_before[port]) begin
              $display("ERROR: local_mac of port %0d moved from %012h to %012h in an eng_clk pulse", port,
                       mac_before[port], local_mac[port]);
              errors++;
            end
          mac_cycles_checked++;
        end
      end
    join
    engine_pulses++;
    engine_pulse_cycles = cycles;
    for (int k = 16; k < 32; k++) written_since_reset[k] = 1'b0;
    result_valid = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // POWER-ON RESET
  // Only this clears local_mac and the MAC words.
  int power_ons = 0;

  task automatic power_on();
    @(posedge clk);
    base_rst       <= 1'b1;
    engine_request <= 1'b1;
    repeat ($urandom_range(40, 2)) @(posedge clk);
    for (int port = 0; port < PORTS; port++)
      if (local_mac[port] !== '0) begin
        $display("ERROR: local_mac of port %0d is %012h in the power-on reset", port, local_mac[port]);
        errors++;
      end
    base_rst       <= 1'b0;
    engine_request <= 1'b0;
    for (int k = 0; k < 32; k++) written_since_reset[k] = 1'b0;
    result_valid = 1'b0;
    wait (!rst);
    repeat (4) @(posedge clk);
    power_ons++;
  endtask

  initial begin
    for (int k = 0; k < 13; k++) pulse_length[k] = 0;
    for (int k = 0; k < 32; k++) written_since_reset[k] = 1'b0;
    offer_results();
    repeat (20) @(posedge clk);
    engine_request <= 1'b0;
    base_rst       <= 1'b0;
    wait (!rst);

    for (int round = 0; round < ROUNDS; round++) begin
      repeat ($urandom_range(3000, 1)) @(posedge clk);

      // snapshot and every counter
      words = '{32'h1};
      qspi.write_words(16'h0003, words);
      for (int port = 0; port < PORTS; port++) begin
        qspi.read_words(16'h0040 + 16'(8 * port), 8, words);
        for (int c = 0; c < 8; c++)
          check_word($sformatf("counter %0d of port %0d", c, port), words[c],
                     c < 5 ? reference[port][c] : 32'h0);
        counters_checked += 5;
      end
      qspi.read_words(16'h0084, 2, words);
      for (int g = 0; g < 2; g++)
        check_word($sformatf("hash word of group %0d", g), words[g], {16'h0, hash_reference[g]});
      counters_checked += 2;

      // MAC and event words, written and read back
      if (round % 3 == 0) begin
        int first, count;
        first = $urandom_range(24, 0);
        count = $urandom_range(25 - first, 1);
        words.delete();
        for (int k = 0; k < count; k++) words.push_back($urandom);
        qspi.write_words(first < 16 ? 16'h0010 + 16'(first) : 16'h0020 + 16'(first - 16), words);
        for (int k = 0; k < count; k++) begin
          int index;
          index = first + k;
          if (index < 25) begin
            written[index] = index < 16 && index % 2 == 0 ? {16'h0, words[k][15:0]} : words[k];
            written_since_reset[index] = 1'b1;
          end
        end
      end
      qspi.read_words(16'h0010, 16, words);
      for (int k = 0; k < 16; k++)
        check_word($sformatf("MAC word %0d", k), words[k], written_since_reset[k] ? written[k] : '0);
      qspi.read_words(16'h0020, 10, words);
      for (int k = 0; k < 10; k++)
        check_word($sformatf("event word %0d", k), words[k],
                   k < 9 && written_since_reset[16 + k] ? written[16 + k] : '0);
      for (int port = 0; port < PORTS; port++)
        if (local_mac[port] !== {written_since_reset[2 * port] ? written[2 * port][15:0] : 16'h0,
                                 written_since_reset[2 * port + 1] ? written[2 * port + 1] : 32'h0}) begin
          $display("ERROR: local_mac of port %0d is %012h", port, local_mac[port]);
          errors++;
        end

      // debug read of one group or both, or only a read back after a reset
      if (round % 2 == 0) report_result(2'($urandom_range(3, 1)));
      check_result();

      // reset pulses of the ports and the other domains except eng_clk
      if (round % 4 == 1) begin
        words = '{32'(($urandom & 32'h1BFF) | 32'h1)};
        qspi.write_words(16'h0002, words);
      end

      if (round % 5 == 2 && round % 4 != 1) begin
        if (round % 10 == 2) interrupt_result(2'($urandom_range(3, 1)));
        engine_reset();
      end

      // reset pulses that include eng_clk, with the bus's own reset looped back
      if (round % 4 == 3) engine_pulse();

      if (round % 40 == 38) power_on();
    end

    repeat (100) @(posedge clk);
    $display("ENG_CLK PULSES: %0d, the last kept the bus in reset or a pulse running for %0d cycles, local_mac watched in %0d cycles (%0d nonzero values held), %0d power-on resets",
             engine_pulses, engine_pulse_cycles, mac_cycles_checked, macs_set, power_ons);
    $display("%s: %0d counter words, %0d reset pulses, %0d debug reads, %0d interrupted, %0d errors, last snapshot of rx_frames 0 %0d",
             errors == 0 && counters_checked > 0 && pulses_checked > 0 && reads_checked > 0 &&
             interrupted > 0 && engine_pulses > 0 && macs_set > 0 && power_ons > 0 ? "PASS" : "FAIL",
             counters_checked, pulses_checked, reads_checked, interrupted, errors, reference[0][0]);
    $finish;
  end

endmodule

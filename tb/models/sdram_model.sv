// Behavioural 512 Mb x32 SDR SDRAM with command timing checks.

/* verilator lint_off BLKSEQ */

module sdram_model #(
  // grade-7 figures as assumed by the controller, in ns
  parameter real T_CK_MIN  = 7.0,
  parameter real T_RCD     = 20.0,
  parameter real T_RP      = 20.0,
  parameter real T_RAS     = 42.0,
  parameter real T_RAS_MAX = 100_000.0,
  parameter real T_RC      = 63.0,
  parameter real T_RRD     = 14.0,
  parameter real T_RFC     = 70.0,
  parameter real T_REFI    = 7_812.5,     // 64 ms over 8192 rows
  parameter real T_INIT    = 100_000.0,   // first command after the first clock edge
  parameter real T_AC      = 5.4,         // clock to data out, CL 3
  parameter real T_OH      = 2.7,         // data out hold
  parameter real T_HZ      = 5.4,         // clock to data out released
  parameter real T_DQ_LEAD = 4.0,         // controller drives DQ this long before the edge
  parameter int  T_WR_CK   = 2,
  parameter int  T_MRD_CK  = 2
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SLACK = 0.001;

  // STORAGE
  // Sparse, keyed {bank, row, column}. A word never written reads as X.
  logic [31:0] memory [logic [23:0]];

  function automatic logic [31:0] peek(input logic [1:0] bank, input logic [12:0] row,
                                       input logic [8:0] column);
    logic [23:0] key;
    key = {bank, row, column};
    return memory.exists(key) ? memory[key] : 'x;
  endfunction

  // STATE
  logic        started;
  realtime     first_edge;
  realtime     last_edge;
  longint      edge_count;
  logic        init_precharged;
  int          init_refreshes;
  logic        mode_set;
  int          cas_latency;
  logic [3:0]  bank_active;
  logic [12:0] bank_row [4];
  realtime     bank_activated [4];
  realtime     bank_precharged [4];
  longint      bank_written [4];
  realtime     last_activate;
  realtime     last_refresh;
  longint      last_mode;
  logic        refresh_late;

  // counters for the testbench
  int          errors;
  longint      reads, writes, activates, precharges, refreshes;

  initial begin
    started         = 1'b0;
    edge_count      = 0;
    init_precharged = 1'b0;
    init_refreshes  = 0;
    mode_set        = 1'b0;
    cas_latency     = 3;
    bank_active     = '0;
    last_activate   = -1.0e9;
    last_refresh    = -1.0e9;
    last_mode       = -1000;
    refresh_late    = 1'b0;
    errors          = 0;
    reads = 0; writes = 0; activates = 0; precharges = 0; refreshes = 0;
    for (int b = 0; b < 4; b++) begin
      bank_activated[b]  = -1.0e9;
      bank_precharged[b] = -1.0e9;
      bank_written[b]    = -1000;
    end
  end

  task automatic fail(input string message);
    errors++;
    $error("sdram_model at %0t: %s", $realtime, message);
  endtask

  task automatic need(input realtime since, input real minimum, input string name);
    if ($realtime - since < minimum - SLACK)
      fail($sformatf("%s violated: %.2f ns < %.2f ns", name, $realtime - since, minimum));
  endtask

  // READ DATA
  // Data of a READ at edge n is driven from edge n+CL-1 plus tAC until edge
  // n+CL plus tOH, and the bus is released tHZ after the last word. DQM masks
  // read data two edges after it is sampled.
  logic [31:0] read_data [longint];
  logic [31:0] dq_value;
  logic        dq_drive;
  logic [3:0]  read_mask;
  logic [3:0]  dqm_history [2];
  realtime     bus_free;

  initial begin
    dq_value  = 'x;
    dq_drive  = 1'b0;
    read_mask = '0;
    bus_free  = -1.0e9;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = dq_drive && !read_mask[lane] ? dq_value[8*lane +: 8] : 8'hzz;
  end

  // COMMANDS
  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_TERMINATE = 4'b0110,
    CMD_NOP       = 4'b0111
  } command_e;

  always @(posedge clk) begin
    command_e    command;
    logic [23:0] key;
    logic [31:0] word;
    longint      due;
    real         period;

    period = $realtime - last_edge;
    if (!started) begin
      started    = 1'b1;
      first_edge = $realtime;
      period     = 1.0e9;
    end else if (period < T_CK_MIN - SLACK) begin
      fail($sformatf("clock period %.2f ns below %.2f ns", period, T_CK_MIN));
    end
    last_edge = $realtime;
    edge_count++;

    if (cke !== 1'b1) fail("CKE low or unknown, power-down is not modelled");

    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;

    // read data of this edge and the next
    due = edge_count + 1;
    if (read_data.exists(edge_count)) begin
      read_data.delete(edge_count);
      dq_value <= #(T_OH) 'x;
      if (!read_data.exists(due)) begin
        dq_drive <= #(T_HZ) 1'b0;
        bus_free = $realtime + T_HZ;
      end
    end
    if (read_data.exists(due)) begin
      dq_drive  <= #(T_AC) 1'b1;
      dq_value  <= #(T_AC) read_data[due];
      read_mask <= #(T_AC) dqm_history[1];
    end

    if (mode_set && $realtime - last_refresh > T_REFI && !refresh_late) begin
      refresh_late = 1'b1;
      fail($sformatf("no refresh for %.1f ns", $realtime - last_refresh));
    end
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && $realtime - bank_activated[b] > T_RAS_MAX)
        fail($sformatf("bank %0d open longer than tRAS max", b));

    if (cs_n === 1'b0) begin
      command = command_e'({1'b0, ras_n, cas_n, we_n});
      if ($isunknown({ras_n, cas_n, we_n})) fail("unknown command");

      if (command != CMD_NOP && $realtime - first_edge < T_INIT - SLACK)
        fail("command before the initial wait");
      if (command != CMD_NOP && edge_count - last_mode < longint'(T_MRD_CK))
        fail("tMRD violated");
      if (command != CMD_NOP) need(last_refresh, T_RFC, "tRFC");

      case (command)
        CMD_ACTIVE: begin
          activates++;
          if (!mode_set) fail("ACTIVE before the mode register is set");
          if (bank_active[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          need(bank_precharged[ba], T_RP, "tRP");
          need(bank_activated[ba], T_RC, "tRC");
          need(last_activate, T_RRD, "tRRD");
          bank_active[ba]    = 1'b1;
          bank_row[ba]       = a;
          bank_activated[ba] = $realtime;
          last_activate      = $realtime;
        end

        CMD_READ, CMD_WRITE: begin
          if (!bank_active[ba]) fail($sformatf("access to closed bank %0d", ba));
          need(bank_activated[ba], T_RCD, "tRCD");
          if (a[10]) fail("auto precharge is not modelled");
          key = {ba, bank_row[ba], a[8:0]};
          if (command == CMD_WRITE) begin
            writes++;
            if ($realtime - T_DQ_LEAD < bus_free - SLACK || read_data.exists(due))
              fail("WRITE data collides with read data on the bus");
            word = memory.exists(key) ? memory[key] : 'x;
            for (int lane = 0; lane < 4; lane++)
              if (!dqm[lane]) word[8*lane +: 8] = dq[8*lane +: 8];
            if ($isunknown(dqm)) fail("unknown DQM on WRITE");
            memory[key]      = word;
            bank_written[ba] = edge_count;
          end else begin
            reads++;
            due = edge_count + longint'(cas_latency);
            read_data[due] = memory.exists(key) ? memory[key] : 'x;
          end
        end

        CMD_PRECHARGE: begin
          precharges++;
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (bank_active[b]) begin
                need(bank_activated[b], T_RAS, "tRAS");
                if (edge_count - bank_written[b] < longint'(T_WR_CK)) fail("tWR violated");
              end
              if (!a[10] || bank_active[b]) bank_precharged[b] = $realtime;
              bank_active[b] = 1'b0;
            end
          if (!mode_set && a[10]) init_precharged = 1'b1;
        end

        CMD_REFRESH: begin
          refreshes++;
          if (bank_active != '0) fail("REFRESH with a bank open");
          for (int b = 0; b < 4; b++) need(bank_precharged[b], T_RP, "tRP before REFRESH");
          if (!mode_set) begin
            if (!init_precharged) fail("REFRESH before the initial PRECHARGE ALL");
            init_refreshes++;
          end
          last_refresh = $realtime;
          refresh_late = 1'b0;
        end

        CMD_MODE: begin
          if (bank_active != '0) fail("MODE with a bank open");
          for (int b = 0; b < 4; b++) need(bank_precharged[b], T_RP, "tRP before MODE");
          if (!mode_set && init_refreshes < 2) fail("MODE before two initial refreshes");
          if (a[2:0] != 3'b000) fail("only burst length 1 is modelled");
          if (a[3]) fail("only sequential bursts are modelled");
          if (a[6:4] != 3'd2 && a[6:4] != 3'd3) fail("CAS latency must be 2 or 3");
          cas_latency = int'(a[6:4]);
          mode_set    = 1'b1;
          last_mode   = edge_count;
        end

        CMD_TERMINATE: fail("BURST TERMINATE is not modelled");

        default: ;
      endcase
    end else if (cs_n !== 1'b1) begin
      fail("unknown chip select");
    end

    // a grade-7 part allows CL 2 only up to 100 MHz
    if (mode_set && cas_latency == 2 && period < 10.0 - SLACK)
      fail("CAS latency 2 above 100 MHz");
  end

endmodule

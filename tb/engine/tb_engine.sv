// Group engine unit testbench, driven from stimulus memories and logging the trace and every output.
module tb_engine;
  import toe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int GROUP = 0;
  localparam int DEPTH = 8192;               // entries a stimulus stream
  localparam int RESET_CYCLES = 20;
  localparam int DRAIN_CYCLES = 2000;        // quiet time after the last request
  localparam int PORT_ITEM_W = 56 + 320;     // {valid nibble, lead, release cycle, summary}
  localparam int EVENT_ITEM_W = 56 + 284;
  localparam int CONTROL_ITEM_W = 56 + 100;   // {valid, lead, release cycle, kind, value}
  localparam int EVENT_STREAM = 4;           // stream number of the event queue in a lead

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;
  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic [3:0]          summary_valid, summary_ready;
  summary_t            summary [4];
  logic                event_valid, event_ready;
  event_t              event_in;
  logic                verdict_valid;
  verdict_t            verdict;
  logic                verdict_almost_full = 1'b0;
  logic [3:0]          ack_valid;
  logic [3:0]          ack_full = 4'd0;
  logic [3:0]          ack_displaced = 4'd0;
  logic [10:0]         ack_displaced_conn [4] = '{default: '0};
  ack_request_t        ack_request;
  logic                read_row_valid, read_valid;
  logic [LIST_ROW_W-1:0] read_row_index;
  interval_t [LIST_LANES-1:0] read_row;
  context_t            read_context;
  logic                trace_valid;
  logic [1:0]          trace_kind, trace_port;
  logic [10:0]         trace_conn;
  logic                trace_ack_full, trace_owed;
  logic [15:0]         ecc_corrected, ecc_failed, hash_failed;

  group_engine #(.GROUP(GROUP)) dut (
    .clk, .rst,
    .summary_valid, .summary, .summary_ready,
    .event_valid, .event_in, .event_ready,
    .verdict_valid, .verdict, .verdict_almost_full,
    .ack_valid, .ack_request, .ack_full, .ack_displaced, .ack_displaced_conn,
    .read_row_valid, .read_row_index, .read_row, .read_context, .read_valid,
    .trace_valid, .trace_kind, .trace_port, .trace_conn, .trace_ack_full, .trace_owed,
    .ecc_corrected, .ecc_failed, .hash_failed
  );

  // STIMULUS MEMORIES
  logic [PORT_ITEM_W-1:0]    port_items [4*DEPTH];
  logic [EVENT_ITEM_W-1:0]   event_items [DEPTH];
  logic [CONTROL_ITEM_W-1:0] control_items [DEPTH];
  int port_head [4];
  int port_traced [4];
  int unsigned port_grant [4*DEPTH];
  int unsigned event_grant [DEPTH];
  int event_head = 0;
  int event_traced = 0;
  int control_head = 0;

  string input_dir, trace_path, actual_path;
  int trace_file, actual_file;
  int unsigned limit = 2_000_000;
  int errors = 0;

  initial begin
    for (int index = 0; index < 4 * DEPTH; index++) port_items[index] = '0;
    for (int index = 0; index < DEPTH; index++) begin
      event_items[index] = '0;
      control_items[index] = '0;
    end
    for (int port = 0; port < 4; port++) begin
      port_head[port] = 0;
      port_traced[port] = 0;
    end
    if (!$value$plusargs("inputs=%s", input_dir) || !$value$plusargs("trace=%s", trace_path)
        || !$value$plusargs("actual=%s", actual_path))
      $fatal(1, "usage: +inputs=DIR +trace=FILE +actual=FILE [+limit=CYCLES]");
    void'($value$plusargs("limit=%d", limit));
    $readmemh({input_dir, "/ports.memh"}, port_items);
    $readmemh({input_dir, "/events.memh"}, event_items);
    $readmemh({input_dir, "/controls.memh"}, control_items);
    trace_file = $fopen(trace_path, "w");
    actual_file = $fopen(actual_path, "w");
    if (trace_file == 0 || actual_file == 0) $fatal(1, "cannot open the output files");
`ifdef TOE_WAN
    $fwrite(trace_file, "variant wan\n");
`else
    $fwrite(trace_file, "variant storage\n");
`endif
  end

  // QUEUE HEADS
  // Release times count from the first trace record, so that a case does not
  // depend on how long the engine takes to clear its RAMs after reset.
  logic        started = 1'b0;
  int unsigned stimulus_cycle = 0;

  always @(posedge clk) begin
    if (trace_valid) started <= 1'b1;
    if (started) stimulus_cycle <= stimulus_cycle + 1;
  end

  // A request with a lead is the second of a pair. It is released once the
  // lead, a stream and an index in it, has been taken, and it must then be
  // granted in the slot after the lead's.
  function automatic logic lead_taken(input logic [19:0] lead);
    if (!lead[19]) return 1'b1;
    if (lead[18:16] == 3'(EVENT_STREAM)) return event_head > int'(lead[12:0]);
    return port_head[lead[17:16]] > int'(lead[12:0]);
  endfunction

  function automatic logic released(input logic [3:0] valid, input logic [19:0] lead,
                                    input logic [31:0] time_stamp);
    return started && valid == 4'd1 && time_stamp <= stimulus_cycle && lead_taken(lead);
  endfunction

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [PORT_ITEM_W-1:0] item;
      item = port_items[port * DEPTH + port_head[port]];
      summary_valid[port] = released(item[PORT_ITEM_W-1 -: 4], item[371:352], item[351:320]);
      summary[port] = item[319:0];
    end
    event_valid = released(event_items[event_head][EVENT_ITEM_W-1 -: 4],
                           event_items[event_head][335:316], event_items[event_head][315:284]);
    event_in = event_items[event_head][282:0];
  end

  logic stimulus_done;
  always_comb begin
    stimulus_done = event_items[event_head][EVENT_ITEM_W-1 -: 4] != 4'd1
                    && control_items[control_head][CONTROL_ITEM_W-1 -: 4] != 4'd1
                    && event_traced == event_head;
    for (int port = 0; port < 4; port++)
      if (port_items[port * DEPTH + port_head[port]][PORT_ITEM_W-1 -: 4] == 4'd1
          || port_traced[port] != port_head[port])
        stimulus_done = 1'b0;
  end

  // BIT FLIPS
  // A flip goes straight into the engine's state and hash RAMs, so these
  // paths follow the RTL hierarchy.
  task automatic plant_flip(input logic [CONN_W-1:0] conn, input logic [7:0] word,
                            input logic [63:0] mask);
    // The interval RAM keeps a row of entries at {conn, row}.
    automatic int lanes = LIST_LANES;
    automatic int entry = int'(word) - 2;
    automatic int row   = int'(conn) * (NIV / lanes) + entry / lanes;
    if (word < 2)
      dut.state.context_ram.memory[conn][72*word +: 64] <=
        dut.state.context_ram.memory[conn][72*word +: 64] ^ mask;
    else
      dut.state.interval_ram.memory[row][72*(entry % lanes) +: 64] <=
        dut.state.interval_ram.memory[row][72*(entry % lanes) +: 64] ^ mask;
    $fwrite(trace_file, "ecc c%0d %0h %0h %h\n", cycle, conn, word, mask);
  endtask

  // A hash slot is named by its slot code {table, bucket, way}, and the RAM
  // keeps the even and odd ways of a bucket in one row of two RAMs.
  task automatic plant_hash(input logic [11:0] slot, input logic [7:0] bit_index);
    automatic logic [BUCKET_W:0] row = {slot[2 +: BUCKET_W], slot[1]};
    case ({slot[11], slot[0]})
      2'd0: dut.lookup.g_table[0].g_half[0].ram.memory[row][bit_index] <=
              !dut.lookup.g_table[0].g_half[0].ram.memory[row][bit_index];
      2'd1: dut.lookup.g_table[0].g_half[1].ram.memory[row][bit_index] <=
              !dut.lookup.g_table[0].g_half[1].ram.memory[row][bit_index];
      2'd2: dut.lookup.g_table[1].g_half[0].ram.memory[row][bit_index] <=
              !dut.lookup.g_table[1].g_half[0].ram.memory[row][bit_index];
      default: dut.lookup.g_table[1].g_half[1].ram.memory[row][bit_index] <=
              !dut.lookup.g_table[1].g_half[1].ram.memory[row][bit_index];
    endcase
    $fwrite(trace_file, "hash c%0d %0h %0h\n", cycle, slot, bit_index);
  endtask

  // GRANTS
  // A summary is taken in the cycle after its grant and an event in its
  // grant cycle. Every grant is logged, and the second of a pair with the
  // grant of its lead.
  task automatic log_grant(input int stream, input logic [19:0] lead, input int unsigned grant);
    $fwrite(actual_file, "grant c%0d %0h\n", grant, stream);
    if (lead[19])
      $fwrite(actual_file, "pair c%0d %0h %0h %0h\n", grant, stream,
              lead[18:16] == 3'(EVENT_STREAM) ? event_grant[lead[12:0]]
                                              : port_grant[lead[17:16] * DEPTH + int'(lead[12:0])],
              lead[18:16]);
  endtask

  task automatic error(input string text);
    $fwrite(actual_file, "error c%0d %s\n", cycle, text);
    $display("tb_engine: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // DRIVE, TRACE AND LOG
  localparam int HISTORY = 4 * SLOT_CYCLES;
  int unsigned quiet = 0;
  int unsigned displaced_last = 0;
  logic [HISTORY-1:0][3:0] ack_full_history = '0;

  // A debug read comes a list row a cycle, in order, with the context at row 0
  // and read_valid with the last row.
  logic                read_open = 1'b0;
  int                  read_next_row = 0;
  context_t            read_context_start;
  interval_t [NIV-1:0] read_intervals;

  always @(posedge clk) begin
    logic [3:0] popped;
    logic [CONTROL_ITEM_W-1:0] control;

    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES) rst <= 1'b0;

    if (rst && (summary_ready != 4'd0 || event_ready))
      error("ready asserted in reset");
    if (rst && (verdict_valid || ack_valid != 4'd0 || trace_valid || read_valid))
      error("output valid in reset");

    // Handshakes
    popped = summary_valid & summary_ready;
    for (int port = 0; port < 4; port++)
      if (popped[port]) begin
        port_grant[port * DEPTH + port_head[port]] <= cycle - 1;
        log_grant(port, port_items[port * DEPTH + port_head[port]][371:352], cycle - 1);
        port_head[port] <= port_head[port] + 1;
      end
    if (event_valid && event_ready) begin
      if (verdict_almost_full) error("event accepted while verdict_almost_full");
      event_grant[event_head] <= cycle;
      log_grant(EVENT_STREAM, event_items[event_head][335:316], cycle);
      event_head <= event_head + 1;
    end

    // Trace
    // The traced ack_full must be a value that the named port showed during
    // the last few slots.
    ack_full_history <= {ack_full_history[HISTORY-2:0], ack_full};
    if (trace_valid) begin
      logic seen;
      seen = 1'b0;
      for (int age = 0; age < HISTORY; age++)
        if (ack_full_history[age][trace_port] == trace_ack_full) seen = 1'b1;
      if (!seen)
        error($sformatf("trace_ack_full %0d never shown by ack_full[%0d] in %0d cycles",
                        trace_ack_full, trace_port, HISTORY));
      case (trace_kind)
        2'd0: begin
          if (port_traced[trace_port] >= port_head[trace_port] + int'(popped[trace_port]))
            error($sformatf("trace of a segment on port %0d that was never taken", trace_port));
          else
            $fwrite(trace_file, "seg c%0d %0h %0h %0h %h\n", cycle, trace_port, trace_ack_full,
                    trace_conn,
                    port_items[trace_port * DEPTH + port_traced[trace_port]][319:0]);
          port_traced[trace_port] <= port_traced[trace_port] + 1;
        end
        2'd1: begin
          if (event_traced >= event_head + int'(event_valid && event_ready))
            error("trace of an event that was never taken");
          else
            $fwrite(trace_file, "evt c%0d %0h %0h %0h %h\n", cycle, trace_port, trace_ack_full,
                    trace_conn, event_items[event_traced][282:0]);
          event_traced <= event_traced + 1;
        end
        2'd2: $fwrite(trace_file, "swp c%0d %0h %0h %0h %0h\n", cycle, trace_port, trace_ack_full,
                      trace_conn, trace_owed);
        default: error("trace_kind 3");
      endcase
    end

    // Outputs
    if (verdict_valid) $fwrite(actual_file, "verdict c%0d %h\n", cycle, verdict);
    if (ack_valid != 4'd0) begin
      if (!$onehot(ack_valid)) error($sformatf("ack_valid %b is not one-hot", ack_valid));
      $fwrite(actual_file, "ack c%0d %h %h\n", cycle, ack_valid, ack_request);
    end
    if (read_row_valid) begin
      automatic interval_t [NIV-1:0] list = read_intervals;
      automatic context_t            state = read_row_index == '0 ? read_context : read_context_start;
      list[LIST_LANES*read_row_index +: LIST_LANES] = read_row;
      if (int'(read_row_index) != read_next_row)
        error($sformatf("debug read row %0d where row %0d was due", read_row_index, read_next_row));
      if (read_row_index == '0) read_context_start <= read_context;
      read_intervals <= list;
      read_next_row  <= read_valid ? 0 : read_next_row + 1;
      read_open      <= !read_valid;
      if (read_valid)
        $fwrite(actual_file, "read c%0d %h %h\n", cycle, state, list);
    end else if (read_open) begin
      error("debug read rows not in consecutive cycles");
      read_open     <= 1'b0;
      read_next_row <= 0;
    end
    if (read_valid && !read_row_valid) error("read_valid without a row");
    if (rst) begin
      read_open     <= 1'b0;
      read_next_row <= 0;
    end

    // Controls
    // A flip is written to the trace after any request traced in the same cycle.
    // A displacement report is a one-cycle pulse, and the ports make at most
    // one a slot.
    ack_displaced <= 4'd0;
    for (int port = 0; port < 4; port++) ack_displaced_conn[port] <= '0;
    control = control_items[control_head];
    if (released(control[CONTROL_ITEM_W-1 -: 4], control[151:132], control[131:100])) begin
      case (control[99:96])
        4'd1: ack_full <= control[3:0];
        4'd2: verdict_almost_full <= control[0];
        4'd4: plant_hash(control[11:0], control[23:16]);
        4'd5: begin
          if (cycle + 1 < displaced_last + SLOT_CYCLES)
            error($sformatf("displacement reports %0d cycles apart", cycle + 1 - displaced_last));
          ack_displaced[control[17:16]] <= 1'b1;
          ack_displaced_conn[control[17:16]] <= control[10:0];
          displaced_last <= cycle + 1;
          $fwrite(actual_file, "displace c%0d %0h %0h\n", cycle + 1, control[17:16],
                  control[10:0]);
        end
        default: plant_flip(control[CONN_W-1:0], control[23:16], control[95:32]);
      endcase
      control_head <= control_head + 1;
    end

    // End
    quiet <= stimulus_done ? quiet + 1 : 0;
    if (quiet == DRAIN_CYCLES || cycle == limit) begin
      if (cycle == limit)
        error($sformatf("time-out: ports taken %0d %0d %0d %0d, traced %0d %0d %0d %0d, events %0d/%0d",
                        port_head[0], port_head[1], port_head[2], port_head[3], port_traced[0],
                        port_traced[1], port_traced[2], port_traced[3], event_head, event_traced));
      $fwrite(actual_file, "counters c%0d %0h %0h %0h\n", cycle, ecc_corrected, ecc_failed,
              hash_failed);
      $fclose(trace_file);
      $fclose(actual_file);
      $display("tb_engine: finished at cycle %0d with %0d testbench errors", cycle, errors);
      $finish;
    end
  end

endmodule

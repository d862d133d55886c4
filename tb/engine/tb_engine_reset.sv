// Group engine testbench for eng_clk resets that fall in the middle of requests.
module tb_engine_reset;
  import toe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int GROUP = 0;
  localparam int POWER_ON_CYCLES = 20;
  localparam int LONG_RESET      = 20;     // register bus pulse, synchronizer and unit copy
  localparam int SHORT_RESET     = 3;      // shortest pulse of the reset synchronizer
  localparam int IN_FLIGHT       = 2 * SLOT_CYCLES + 2;   // grant to the last RAM write, margin
  localparam int WALK_CYCLES     = 2 * CONNS * SLOT_CYCLES;
  localparam int WALK_LIMIT      = 2 * WALK_CYCLES + 4 * CONNS;
  localparam int SETTLE_CYCLES   = 40;     // last walk record after the first grant behind the walk
  localparam int TRIAL_LIMIT     = 40_000; // cycles from the start of a trial to its reset
  localparam int TAKE_LIMIT      = 2 * CONNS + 1000;   // offer to grant, hash clear included

  // Entry k of a connection's list starts ENTRY_BASE + k * ENTRY_SPACING bytes past the
  // installed RCV.NXT, beyond what the in-order segments of one trial can reach.
  localparam int ENTRY_BASE    = 8192;
  localparam int ENTRY_SPACING = 2000;
  localparam int WINDOW        = 32'h2_0000;
  localparam logic [31:0] LOCAL_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] LOCAL_PORT = 16'd3260;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;
  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic [3:0]          summary_valid = '0;
  logic [3:0]          summary_ready;
  summary_t            summary [4];
  logic                event_valid = 1'b0;
  logic                event_ready;
  event_t              event_in = '0;
  logic                verdict_valid;
  verdict_t            verdict;
  logic [3:0]          ack_valid;
  ack_request_t        ack_request;
  logic [10:0]         no_displaced [4] = '{default: '0};
  logic                read_row_valid, read_valid;
  logic [LIST_ROW_W-1:0] read_row_index;
  interval_t [LIST_LANES-1:0] read_row;
  context_t            read_context;
  logic [15:0]         ecc_corrected, ecc_failed, hash_failed;

  group_engine #(.GROUP(GROUP)) dut (
    .clk, .rst,
    .summary_valid, .summary, .summary_ready,
    .event_valid, .event_in, .event_ready,
    .verdict_valid, .verdict, .verdict_almost_full(1'b0),
    .ack_valid, .ack_request, .ack_full(4'd0), .ack_displaced(4'd0),
    .ack_displaced_conn(no_displaced),
    .drain_idle(1'b1), .removal_held(4'd0), .removal_idle(),
    .read_row_valid, .read_row_index, .read_row, .read_context, .read_valid,
    .accept_valid(), .accept_port(), .accept_kind(), .accept_index(),
    .trace_valid(), .trace_kind(), .trace_port(), .trace_conn(), .trace_ack_full(),
    .trace_owed(),
    .ecc_corrected, .ecc_failed, .hash_failed
  );

  // CONNECTIONS
  // Base connections are installed in every trial, extra ones are installed and
  // removed while traffic runs, and parked ones are removed before it and stay
  // removing through the reset. Spare indexes are never installed.
  typedef enum logic [1:0] {ROLE_BASE, ROLE_EXTRA, ROLE_PARKED} role_e;
  localparam int CONNECTIONS = 12;
  localparam int SPARES      = 4;

  int          conn_index     [CONNECTIONS];
  role_e       conn_role      [CONNECTIONS];
  logic [1:0]  conn_port      [CONNECTIONS];
  logic [31:0] conn_peer_ip   [CONNECTIONS];
  logic [15:0] conn_peer_port [CONNECTIONS];
  logic [31:0] conn_rcv_start [CONNECTIONS];
  logic [31:0] conn_rcv       [CONNECTIONS];
  logic [31:0] conn_edge      [CONNECTIONS];
  logic [31:0] conn_snd       [CONNECTIONS];
  int          conn_entries   [CONNECTIONS];
  int          conn_fill      [CONNECTIONS];
  logic [31:0] entry_start    [CONNECTIONS][NIV];
  int          entry_length   [CONNECTIONS][NIV];
  int          spare_index    [SPARES];

  initial begin
    int base [8], extra [2], parked [2], spare [4];
    if (WAN) begin
      base   = '{1, 2, 100, 288, 289, 290, 291, 511};
      extra  = '{3, 300};
      parked = '{4, 400};
      spare  = '{5, 6, 292, 510};
    end else begin
      base   = '{1, 2, 100, 511, 512, 1024, 2046, 2047};
      extra  = '{3, 1500};
      parked = '{4, 1800};
      spare  = '{5, 6, 1000, 2045};
    end

    for (int k = 0; k < 8; k++) begin
      conn_index[k] = base[k];
      conn_role[k]  = ROLE_BASE;
      conn_port[k]  = 2'(k);
      conn_fill[k]  = WAN ? (base[k] >= 288 && base[k] <= 291 ? 10 : 3) : 2;
    end
    for (int k = 0; k < 2; k++) begin
      conn_index[8 + k]  = extra[k];
      conn_role[8 + k]   = ROLE_EXTRA;
      conn_port[8 + k]   = 2'(2 * k + 1);
      conn_fill[8 + k]   = WAN ? 13 : 3;
      conn_index[10 + k] = parked[k];
      conn_role[10 + k]  = ROLE_PARKED;
      conn_port[10 + k]  = 2'(2 * k);
      conn_fill[10 + k]  = 0;
    end
    for (int k = 0; k < CONNECTIONS; k++) begin
      conn_peer_ip[k]   = 32'h0A00_0000 + 32'(conn_index[k]);
      conn_peer_port[k] = 16'(40000 + conn_index[k]);
    end
    for (int k = 0; k < SPARES; k++) spare_index[k] = spare[k];
  end

  function automatic int connection_of(input int index);
    for (int k = 0; k < CONNECTIONS; k++)
      if (conn_index[k] == index) return k;
    return -1;
  endfunction

  function automatic logic is_spare(input int index);
    for (int k = 0; k < SPARES; k++)
      if (spare_index[k] == index) return 1'b1;
    return 1'b0;
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // INDEX MODEL
  // Only events change whether an index is installed, and the model follows
  // them at acceptance. After a reset every index used is unknown until its
  // walk records have been read.
  typedef enum logic [1:0] {FREE, VALID, REMOVING, UNKNOWN} index_state_e;

  index_state_e index_state [int];
  logic [2:0]   allowed [int];       // states an index may hold at the reset, by bit
  bit           tainted [int];       // a check of the index failed, later reads not checked
  int           used [$];

  function automatic index_state_e state_of(input int index);
    return index_state.exists(index) ? index_state[index] : FREE;
  endfunction

  function automatic string state_name(input logic [2:0] states);
    string text;
    text = "";
    if (states[FREE])     text = {text, " free"};
    if (states[VALID])    text = {text, " installed"};
    if (states[REMOVING]) text = {text, " removing"};
    return text;
  endfunction

  // STIMULUS
  typedef struct packed {
    summary_t    summary;
    logic [3:0]  connection;
    logic        in_order;
  } segment_t;

  typedef enum logic [1:0] {READ_ZERO, READ_CLEARED, READ_INSTALLED, READ_ANY} read_kind_e;

  typedef struct packed {
    logic [10:0] index;
    read_kind_e  kind;
    logic [3:0]  connection;
    logic [31:0] rcv;
    logic [31:0] edge_value;
    logic [4:0]  entries;
  } read_check_t;

  typedef struct packed {
    event_t      body;
    read_check_t read;
  } offer_t;

  segment_t port_queue [4][$];
  segment_t taken [4][$];            // taken by the engine, verdict not yet seen
  logic     event_pending = 1'b0;
  offer_t   event_offer;

  always @(negedge clk) begin
    rst = cycle < POWER_ON_CYCLES
          || reset_scheduled && cycle >= reset_start && cycle < reset_start + reset_length;
    for (int port = 0; port < 4; port++) begin
      summary_valid[port] = port_queue[port].size() != 0;
      summary[port]       = port_queue[port].size() != 0 ? port_queue[port][0].summary : '0;
    end
    event_valid = event_pending;
    event_in    = event_offer.body;
  end

  function automatic segment_t make_segment(input int connection, input logic [31:0] seq,
                                            input int length, input logic in_order);
    segment_t    segment;
    logic [31:0] crc;
    segment                        = '0;
    segment.connection             = 4'(connection);
    segment.in_order               = in_order;
    segment.summary.src_mac        = 48'h0200_0000_1000 | 48'(conn_index[connection]);
    segment.summary.src_ip         = conn_peer_ip[connection];
    segment.summary.dst_ip         = LOCAL_IP;
    segment.summary.src_port       = conn_peer_port[connection];
    segment.summary.dst_port       = LOCAL_PORT;
    segment.summary.seq            = seq;
    segment.summary.ack            = conn_snd[connection];
    segment.summary.window         = 16'd8192;
    segment.summary.tcp_flags      = 8'(1 << FLAG_ACK);
    segment.summary.data_offset    = 4'd5;
    segment.summary.frame_class    = CLS_TCP;
    segment.summary.payload_length = 11'(length);
    segment.summary.frame_length   = 11'(54 + length < 60 ? 60 : 54 + length);
    segment.summary.payload_offset = 7'd54;
    crc = tuple_crc(conn_peer_ip[connection], LOCAL_IP, conn_peer_port[connection], LOCAL_PORT);
    segment.summary.hash0          = crc[11:0];
    segment.summary.hash1          = crc[27:16];
    return segment;
  endfunction

  // EXPECTATIONS
  typedef struct packed {
    logic        is_event;
    logic [1:0]  port;
    logic [10:0] index;
    logic        hit;
    logic        in_order;
    logic [10:0] length;
    event_code_e code;
  } expectation_t;

  typedef struct packed {
    logic [10:0]  index;
    index_state_e old_state;
    index_state_e new_state;
    int unsigned  grant;
  } change_t;

  typedef struct packed {
    logic [10:0] index;
    event_code_e code;
  } walk_record_t;

  expectation_t expected [$];
  read_check_t  read_checks [$];
  change_t      changes [$];
  walk_record_t walk_records [$];
  string        history [$];

  // TRIAL STATE
  int unsigned reset_start = 0;
  int unsigned reset_length = LONG_RESET;
  int unsigned reset_offset = 0;
  bit          reset_scheduled = 1'b0;
  bit          reset_seen = 1'b0;
  bit          traffic = 1'b0;
  bit          strict = 1'b1;
  int unsigned anchor_count = 0;
  int unsigned traffic_accepts = 0;
  bit          walk_open = 1'b0;
  bit          accepted_since_reset = 1'b0;
  int unsigned first_accept = 0;
  string       reset_requests = "";

  int          errors = 0;
  int          trial_errors = 0;
  string       first_message = "";

  function automatic void fail(input string text);
    errors++;
    trial_errors++;
    if (trial_errors == 1) first_message = text;
    if (trial_errors <= 4) $display("tb_engine_reset: cycle %0d: %s", cycle, text);
  endfunction

  task automatic stop(input string text);
    fail(text);
    $display("tb_engine_reset: FAIL, stopped: %s", text);
    $fatal(1, "tb_engine_reset: %s", text);
  endtask

  bit verbose = 1'b0;

  function automatic void note_accept(input int unsigned grant, input string text);
    if (verbose) $display("tb_engine_reset: grant c%0d %s", grant, text);
    history.push_back($sformatf("c%0d %s", grant, text));
    if (history.size() > 4) void'(history.pop_front());
    if (!accepted_since_reset) first_accept = grant;
    accepted_since_reset = 1'b1;
    if (traffic) traffic_accepts++;
    if (traffic && !reset_scheduled) begin
      if (traffic_accepts == anchor_count) begin
        reset_start     = grant + SLOT_CYCLES + reset_offset;
        reset_scheduled = 1'b1;
      end
    end
  endfunction

  // ACCEPTANCE
  function automatic void accept_segment(input int port, input int unsigned grant);
    segment_t     segment;
    expectation_t expectation;
    int           index;
    segment = port_queue[port].pop_front();
    taken[port].push_back(segment);
    index = conn_index[segment.connection];
    expectation          = '0;
    expectation.port     = 2'(port);
    expectation.index    = 11'(index);
    expectation.hit      = state_of(index) == VALID;
    expectation.in_order = segment.in_order;
    expectation.length   = segment.summary.payload_length;
    expected.push_back(expectation);
    note_accept(grant, $sformatf("segment of %0d on port %0d", index, port));
    if (verbose) $display("tb_engine_reset:   seq %h length %0d, in order %0d", segment.summary.seq,
                          segment.summary.payload_length, segment.in_order);
  endfunction

  function automatic void accept_event(input int unsigned grant);
    event_t       body;
    expectation_t expectation;
    index_state_e old_state, new_state;
    int           index;
    string        name;
    body   = event_offer.body;
    index  = int'(body.conn[CONN_W-1:0]);
    old_state = state_of(index);
    new_state = old_state;
    expectation          = '0;
    expectation.is_event = 1'b1;
    expectation.index    = 11'(index);
    case (body.op)
      EV_INSTALL: begin
        name = "install";
        expectation.code = old_state == FREE ? EVC_INSTALLED : EVC_BUSY;
        if (old_state == FREE) new_state = VALID;
        expected.push_back(expectation);
      end
      EV_REMOVE: begin
        name = "remove";
        expectation.code = old_state == VALID ? EVC_REMOVED : EVC_BUSY;
        if (old_state == VALID) new_state = REMOVING;
        expected.push_back(expectation);
      end
      EV_RELEASE: begin
        name = "release";
        if (old_state == REMOVING) new_state = FREE;
      end
      EV_READ: begin
        name = "read";
        read_checks.push_back(event_offer.read);
      end
      EV_CREDIT:   name = "credit";
      EV_NEIGHBOR: name = "neighbor";
      default:     name = "other event";
    endcase
    if (body.op != EV_NEIGHBOR) begin
      index_state[index] = new_state;
      changes.push_back('{index: 11'(index), old_state: old_state, new_state: new_state,
                          grant: grant});
      if (changes.size() > 8) void'(changes.pop_front());
    end
    event_pending = 1'b0;
    if (body.op != EV_NEIGHBOR) name = $sformatf("%s of %0d", name, index);
    note_accept(grant, name);
  endfunction

  // VERDICTS
  function automatic void take_verdict();
    expectation_t expectation;
    verdict_t     want;

    if (verbose) $display("tb_engine_reset: verdict c%0d %h", cycle, verdict);

    if (walk_open && verdict.event_record) begin
      want              = '0;
      want.event_record = 1'b1;
      want.event_code   = verdict.event_code;
      want.conn         = verdict.conn;
      if (verdict != want)
        fail($sformatf("walk record %h has fields beside conn and event_code", verdict));
      if (verdict.event_code != EVC_FAILED && verdict.event_code != EVC_REMOVED)
        fail($sformatf("walk record for index %0d with event code %0d", verdict.conn,
                       verdict.event_code));
      walk_records.push_back('{index: verdict.conn, code: verdict.event_code});
      return;
    end

    if (expected.size() == 0) begin
      fail($sformatf("verdict %h with no request outstanding", verdict));
      return;
    end
    expectation = expected.pop_front();
    want        = '0;
    if (expectation.is_event) begin
      want.event_record = 1'b1;
      want.event_code   = expectation.code;
      want.conn         = expectation.index;
      if (verdict != want)
        fail($sformatf("event record %h for index %0d where code %0d was due", verdict,
                       expectation.index, expectation.code));
      return;
    end

    want.port = expectation.port;
    if (expectation.hit) begin
      want.conn        = expectation.index;
      want.keep_length = expectation.length;
      want.action      = expectation.in_order ? ACT_HOST : ACT_RING;
      want.peer_record = !expectation.in_order;
    end else begin
      want.action = ACT_EXCEPTION;
      want.reason = EXC_UNKNOWN;
    end
    if (verdict != want)
      fail($sformatf("verdict %h for a segment of index %0d on port %0d, %h was due", verdict,
                     expectation.index, expectation.port, want));
    if (taken[expectation.port].size() != 0) void'(taken[expectation.port].pop_front());
  endfunction

  // DEBUG READS
  logic                read_open = 1'b0;
  int                  read_next_row = 0;
  context_t            read_state;
  interval_t [NIV-1:0] read_list;

  function automatic void check_read(input context_t state, input interval_t [NIV-1:0] list);
    read_check_t check;
    int          valid_entries;
    string       problem;

    if (read_checks.size() == 0) begin
      fail("debug read result with no EV_READ outstanding");
      return;
    end
    check = read_checks.pop_front();
    problem = "";
    valid_entries = 0;
    for (int entry = 0; entry < NIV; entry++)
      if (list[entry].valid) valid_entries++;

    case (check.kind)
      READ_ZERO:
        if (state != '0 || list != '0)
          problem = $sformatf("a never installed index reads context %h and %0d list entries",
                              state, valid_entries);
      READ_CLEARED:
        if (state.valid || state.removing || list != '0)
          problem = $sformatf("a released index reads valid %0d, removing %0d and %0d list entries",
                              state.valid, state.removing, valid_entries);
      READ_INSTALLED: begin
        if (!state.valid || state.removing || state.failed || state.rcv_nxt != check.rcv
            || state.window_edge != check.edge_value
            || state.port != conn_port[check.connection])
          problem = $sformatf("context %h where rcv_nxt %h and window_edge %h were due", state,
                              check.rcv, check.edge_value);
        else if (valid_entries != int'(check.entries))
          problem = $sformatf("%0d list entries where %0d were due", valid_entries, check.entries);
        for (int entry = 0; entry < NIV && problem == ""; entry++) begin
          logic found;
          found = !list[entry].valid && list[entry] == '0;
          for (int k = 0; k < int'(check.entries); k++)
            if (list[entry].valid && list[entry].start == entry_start[check.connection][k]
                && int'(list[entry].length) == entry_length[check.connection][k])
              found = 1'b1;
          if (!found) problem = $sformatf("list entry %0d %h was never sent", entry, list[entry]);
        end
      end
      default: ;
    endcase

    if (problem != "") begin
      fail($sformatf("debug read of index %0d: %s", check.index, problem));
      tainted[int'(check.index)] = 1'b1;
    end
  endfunction

  // RESET
  // The engine's registered outputs still show in the first cycle of a reset and
  // count as given. The port queues go back to their first segment without a
  // verdict, as the summary reader does, and an event on offer is lost with the
  // event queue.
  function automatic void start_reset();
    foreach (used[k]) allowed[used[k]] = 3'(1 << state_of(used[k]));
    foreach (changes[k])
      if (cycle - changes[k].grant <= IN_FLIGHT)
        allowed[int'(changes[k].index)] |= 3'((1 << changes[k].old_state)
                                              | (1 << changes[k].new_state));

    reset_requests = "";
    foreach (history[k]) reset_requests = {reset_requests, history[k], "; "};
    if (verbose) $display("tb_engine_reset: reset in cycle %0d", cycle);

    expected.delete();
    read_checks.delete();
    changes.delete();
    walk_records.delete();
    for (int port = 0; port < 4; port++) begin
      port_queue[port] = {taken[port], port_queue[port]};
      taken[port].delete();
    end
    event_pending = 1'b0;
    read_open     = 1'b0;
    read_next_row = 0;
    foreach (used[k]) index_state[used[k]] = UNKNOWN;
    walk_open            = 1'b1;
    reset_seen           = 1'b1;
    accepted_since_reset = 1'b0;
  endfunction

  // MONITOR
  logic rst_before = 1'b1;

  always @(posedge clk) begin
    logic first_reset_cycle;
    first_reset_cycle = rst && !rst_before;

    if (rst && (summary_ready != '0 || event_ready))
      fail($sformatf("ready asserted in reset, summary_ready %b event_ready %b", summary_ready,
                     event_ready));
    if (rst && !first_reset_cycle && (verdict_valid || ack_valid != '0 || read_row_valid))
      fail("output valid after the first cycle of a reset");

    for (int port = 0; port < 4; port++) begin
      if (summary_ready[port] && !summary_valid[port])
        fail($sformatf("summary_ready[%0d] with no summary on show", port));
      if (summary_valid[port] && summary_ready[port]) accept_segment(port, cycle - 1);
    end
    if (event_valid && event_ready) accept_event(cycle);

    if (verdict_valid) take_verdict();
    if (ack_valid != '0 && !$onehot(ack_valid))
      fail($sformatf("ack_valid %b is not one-hot", ack_valid));
    if (verbose && ack_valid != '0)
      $display("tb_engine_reset: ACK request c%0d port %b conn %0d", cycle, ack_valid,
               ack_request.conn);

    if (read_row_valid) begin
      interval_t [NIV-1:0] list;
      context_t            state;
      list  = read_list;
      state = read_row_index == '0 ? read_context : read_state;
      list[LIST_LANES*read_row_index +: LIST_LANES] = read_row;
      if (int'(read_row_index) != read_next_row)
        fail($sformatf("debug read row %0d where row %0d was due", read_row_index, read_next_row));
      read_state    = state;
      read_list     = list;
      read_next_row = read_valid ? 0 : read_next_row + 1;
      read_open     = !read_valid;
      if (read_valid) check_read(state, list);
    end else if (read_open && !rst) begin
      fail("debug read rows not in consecutive cycles");
      read_open     = 1'b0;
      read_next_row = 0;
    end

    if (first_reset_cycle && cycle >= POWER_ON_CYCLES) start_reset();
    rst_before = rst;
    cycle <= cycle + 1;
  end

  // MAIN SEQUENCE TASKS
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic logic queues_empty();
    for (int port = 0; port < 4; port++)
      if (port_queue[port].size() != 0) return 1'b0;
    return !event_pending;
  endfunction

  // Waits until everything offered has been taken, or the reset has come.
  task automatic drain_offers();
    int unsigned start;
    start = cycle;
    while (!queues_empty() && !(traffic && reset_seen)) begin
      tick();
      if (cycle - start > TAKE_LIMIT)
        stop($sformatf("offered requests not taken within %0d cycles", TAKE_LIMIT));
    end
  endtask

  task automatic offer_event(input event_t body, input read_check_t read);
    if (traffic && reset_seen) return;
    event_offer.body = body;
    event_offer.read = read;
    event_pending    = 1'b1;
    drain_offers();
  endtask

  task automatic offer_simple(input event_op_e op, input int index);
    event_t body;
    body      = '0;
    body.op   = op;
    body.conn = 11'(index);
    offer_event(body, '0);
  endtask

  task automatic offer_read(input int index);
    read_check_t read;
    int          connection;
    event_t      body;
    connection = connection_of(index);
    read       = '0;
    read.index = 11'(index);
    if (tainted.exists(index))
      read.kind = READ_ANY;
    else if (is_spare(index))
      read.kind = READ_ZERO;
    else if (connection >= 0 && state_of(index) == VALID) begin
      read.kind       = READ_INSTALLED;
      read.connection = 4'(connection);
      read.rcv        = conn_rcv[connection];
      read.edge_value = conn_edge[connection];
      read.entries    = 5'(conn_entries[connection]);
    end else if (state_of(index) == FREE)
      read.kind = READ_CLEARED;
    else
      read.kind = READ_ANY;
    body      = '0;
    body.op   = EV_READ;
    body.conn = 11'(index);
    offer_event(body, read);
  endtask

  task automatic offer_install(input int connection, input logic other_tuple);
    event_t body;
    if (!other_tuple) begin
      conn_rcv_start[connection] = random_below(32'hFFFF_FFFF);
      conn_rcv[connection]       = conn_rcv_start[connection];
      conn_edge[connection]      = conn_rcv_start[connection] + WINDOW;
      conn_snd[connection]       = random_below(32'hFFFF_FFFF);
      conn_entries[connection]   = 0;
    end
    body              = '0;
    body.op           = EV_INSTALL;
    body.conn         = 11'(conn_index[connection]);
    body.port         = conn_port[connection];
    body.peer_ip      = conn_peer_ip[connection];
    body.local_ip     = LOCAL_IP;
    body.peer_port    = conn_peer_port[connection] + (other_tuple ? 16'd20000 : 16'd0);
    body.local_port   = LOCAL_PORT;
    body.rcv_nxt      = conn_rcv[connection];
    body.snd_nxt      = conn_snd[connection];
    body.window_edge  = conn_edge[connection];
    body.neighbor     = 5'(connection);
    offer_event(body, '0);
  endtask

  task automatic offer_credit(input int index, input int connection);
    event_t body;
    body               = '0;
    body.op            = EV_CREDIT;
    body.conn          = 11'(index);
    body.window_update = random_below(2) == 1;
    if (connection >= 0) begin
      conn_edge[connection] += 1000;
      body.window_edge = conn_edge[connection];
      body.snd_nxt     = conn_snd[connection];
    end else begin
      body.window_edge = random_below(32'hFFFF_FFFF);
      body.snd_nxt     = random_below(32'hFFFF_FFFF);
    end
    offer_event(body, '0);
  endtask

  // Segments are only made for connections that are installed when they are taken.
  function automatic segment_t next_in_order(input int connection);
    int length;
    length = 1 + random_below(64);
    conn_rcv[connection] += 32'(length);
    return make_segment(connection, conn_rcv[connection] - 32'(length), length, 1'b1);
  endfunction

  function automatic segment_t next_out_of_order(input int connection);
    int entry;
    entry = conn_entries[connection];
    entry_start[connection][entry]  = conn_rcv_start[connection] + ENTRY_BASE
                                      + 32'(entry * ENTRY_SPACING);
    entry_length[connection][entry] = 100 + random_below(400);
    conn_entries[connection]++;
    return make_segment(connection, entry_start[connection][entry],
                        entry_length[connection][entry], 1'b0);
  endfunction

  function automatic int pick_installed(input int port);
    int choices [$];
    for (int k = 0; k < CONNECTIONS; k++)
      if (state_of(conn_index[k]) == VALID && (port < 0 || conn_port[k] == 2'(port)))
        choices.push_back(k);
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  function automatic int pick_with_room();
    int choices [$];
    for (int k = 0; k < CONNECTIONS; k++)
      if (state_of(conn_index[k]) == VALID && conn_entries[k] < NIV) choices.push_back(k);
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  task automatic push_segment(input segment_t segment);
    if (traffic && reset_seen) return;
    port_queue[conn_port[segment.connection]].push_back(segment);
  endtask

  // The next step of an extra connection: install, remove or release.
  task automatic step_extra(input int connection);
    case (state_of(conn_index[connection]))
      FREE:     offer_install(connection, 1'b0);
      VALID:    offer_simple(EV_REMOVE, conn_index[connection]);
      REMOVING: offer_simple(EV_RELEASE, conn_index[connection]);
      default: ;
    endcase
  endtask

  task automatic fill_list(input int connection);
    for (int k = 0; k < conn_fill[connection]; k++) push_segment(next_out_of_order(connection));
    drain_offers();
  endtask

  // TRAFFIC
  // One item a call: a burst of segments or one event. Most items differ in
  // whether the index they name is installed from the request before them.
  task automatic traffic_item();
    int choice, connection, spare;
    choice = random_below(20);
    spare  = spare_index[random_below(SPARES)];
    if (traffic_accepts + 6 >= anchor_count) begin
      alternate_item(spare);
      return;
    end
    case (choice)
      0, 1, 2, 3: begin
        connection = pick_installed(-1);
        if (connection >= 0) push_segment(next_in_order(connection));
      end
      4, 5: begin
        connection = pick_with_room();
        if (connection >= 0) push_segment(next_out_of_order(connection));
      end
      6, 7: begin
        for (int port = 0; port < 4; port++) begin
          connection = pick_installed(port);
          if (connection >= 0 && random_below(4) != 0) begin
            if (conn_entries[connection] < NIV && random_below(2) == 0)
              push_segment(next_out_of_order(connection));
            else
              push_segment(next_in_order(connection));
          end
        end
      end
      8: begin
        connection = pick_installed(-1);
        if (connection >= 0) begin
          push_segment(next_in_order(connection));
          if (conn_entries[connection] < NIV) push_segment(next_out_of_order(connection));
          else                                 push_segment(next_in_order(connection));
        end
      end
      9, 10: offer_read(spare);
      11: begin
        connection = pick_installed(-1);
        if (connection >= 0) offer_read(conn_index[connection]);
      end
      12: begin
        connection = pick_installed(-1);
        if (connection >= 0) offer_credit(conn_index[connection], connection);
      end
      13: offer_credit(spare, -1);
      14: offer_simple(EV_REMOVE, spare);
      15, 16: begin
        connection = 9;
        if (strict) connection = 8 + random_below(2);
        step_extra(connection);
        if (state_of(conn_index[connection]) == VALID && conn_entries[connection] == 0
            && traffic_accepts + 8 + conn_fill[connection] < anchor_count)
          fill_list(connection);
      end
      17: begin
        connection = pick_installed(-1);
        if (connection >= 0) offer_install(connection, 1'b1);
      end
      18: offer_simple(EV_REMOVE, conn_index[10 + random_below(2)]);
      default: begin
        event_t body;
        body          = '0;
        body.op       = EV_NEIGHBOR;
        body.neighbor = 5'(random_below(32));
        body.peer_mac = 48'h0200_0000_2000 | 48'(random_below(256));
        offer_event(body, '0);
      end
    endcase
    drain_offers();
  endtask

  // Around the reset the requests go one a slot, and every other one names an
  // index that is not installed, so that a request whose result lands on
  // another index changes whether that index is installed. Installs and
  // removes of installed indexes may go either way when the reset cuts them,
  // so they hide such a result, and only trials that are not strict place
  // them here.
  task automatic alternate_item(input int spare);
    int connection;

    // In the mixed trials the request before the reset's slot changes the
    // second extra connection, the one in that slot removes the first, whose
    // list fills every row, and the one after it reads a base connection.
    if (!strict && traffic_accepts + 1 == anchor_count) begin
      step_extra(9);
      return;
    end
    if (!strict && traffic_accepts == anchor_count && state_of(conn_index[8]) == VALID) begin
      offer_simple(EV_REMOVE, conn_index[8]);
      return;
    end
    if (!strict && traffic_accepts == anchor_count + 1) begin
      offer_read(conn_index[3]);
      return;
    end

    if (traffic_accepts % 2 == 0) begin
      connection = pick_installed(-1);
      if (connection < 0)
        offer_read(spare);
      else if (conn_entries[connection] < NIV && random_below(3) == 0)
        push_segment(next_out_of_order(connection));
      else
        push_segment(next_in_order(connection));
    end else begin
      case (random_below(8))
        0, 1: offer_read(spare);
        2:    offer_credit(spare, -1);
        3:    offer_simple(EV_REMOVE, spare);
        4:    offer_simple(EV_REMOVE, conn_index[10 + random_below(2)]);
        default: begin
          connection = 9;
          if (strict) connection = 8 + random_below(2);
          case (state_of(conn_index[connection]))
            FREE:
              if (strict) offer_read(spare);
              else        offer_install(connection, 1'b0);
            VALID:
              if (strict) offer_credit(spare, -1);
              else        offer_simple(EV_REMOVE, conn_index[connection]);
            REMOVING: offer_simple(EV_RELEASE, conn_index[connection]);
            default: ;
          endcase
        end
      endcase
    end
    drain_offers();
  endtask

  // TRIAL
  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic prepare_trial();
    int rounds;

    // Install, park two
    for (int k = 0; k < CONNECTIONS; k++)
      if (conn_role[k] != ROLE_EXTRA) offer_install(k, 1'b0);
    for (int k = 0; k < CONNECTIONS; k++)
      if (conn_role[k] == ROLE_PARKED) offer_simple(EV_REMOVE, conn_index[k]);
    if (!strict) begin
      offer_install(8, 1'b0);
      fill_list(8);
    end

    // Fill the lists, all ports at once
    rounds = 0;
    for (int k = 0; k < CONNECTIONS; k++)
      if (conn_role[k] == ROLE_BASE && conn_fill[k] > rounds) rounds = conn_fill[k];
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < CONNECTIONS; k++)
        if (conn_role[k] == ROLE_BASE) begin
          if (round < conn_fill[k]) push_segment(next_out_of_order(k));
          if (round % 3 == 0) push_segment(next_in_order(k));
        end
      drain_offers();
    end
    for (int k = 0; k < CONNECTIONS; k += 3)
      if (conn_role[k] == ROLE_BASE) offer_read(conn_index[k]);
  endtask

  task automatic finish_walk();
    int unsigned released;
    bit          failed [int];
    bit          removed [int];
    bit          removed_any;
    int          indexes [$];

    while (rst) tick();
    released = cycle;

    // The probe is taken behind the walk, and behind any segment that the
    // reset sent back to its port queue.
    offer_read_later(spare_index[0]);
    while (!accepted_since_reset) begin
      tick();
      if (cycle - released > WALK_LIMIT)
        stop($sformatf("no request taken %0d cycles after the reset", WALK_LIMIT));
    end
    if (first_accept - released < WALK_CYCLES)
      fail($sformatf("request taken %0d cycles after the reset, before the walk of %0d cycles",
                     first_accept - released, WALK_CYCLES));
    drain_offers();
    wait_cycles(SETTLE_CYCLES);

    // Walk records
    removed_any = 1'b0;
    foreach (walk_records[k]) begin
      automatic int index = int'(walk_records[k].index);
      if (walk_records[k].code == EVC_FAILED) begin
        if (failed.exists(index)) fail($sformatf("second EVC_FAILED for index %0d", index));
        if (removed_any) fail($sformatf("EVC_FAILED for index %0d after an EVC_REMOVED", index));
        failed[index] = 1'b1;
      end else if (walk_records[k].code == EVC_REMOVED) begin
        if (removed.exists(index)) fail($sformatf("second EVC_REMOVED for index %0d", index));
        removed[index] = 1'b1;
        removed_any    = 1'b1;
      end
    end

    indexes = used;
    foreach (failed[index]) if (!allowed.exists(index)) indexes.push_back(index);
    foreach (removed[index]) if (!allowed.exists(index) && !failed.exists(index))
      indexes.push_back(index);
    foreach (indexes[k]) begin
      automatic int         index  = indexes[k];
      automatic logic [2:0] states = allowed.exists(index) ? allowed[index] : 3'(1 << FREE);
      automatic logic       got_failed  = failed.exists(index);
      automatic logic       got_removed = removed.exists(index);
      automatic logic       fits;
      fits = got_failed  ? got_removed && states[VALID]
           : got_removed ? states[REMOVING]
           :               states[FREE];
      if (!fits) begin
        string records;
        if (got_failed && got_removed) records = "EVC_FAILED and EVC_REMOVED";
        else if (got_failed)           records = "EVC_FAILED alone";
        else if (got_removed)          records = "EVC_REMOVED alone";
        else                           records = "no record";
        fail($sformatf("index %0d got %s where the state at the reset was%s", index, records,
                       state_name(states)));
        tainted[index] = 1'b1;
      end
      if (!allowed.exists(index)) used.push_back(index);
      index_state[index] = got_removed ? REMOVING : FREE;
    end
    allowed.delete();
    walk_open = 1'b0;

    // Release and read back every index used
    foreach (used[k])
      if (state_of(used[k]) == REMOVING) offer_simple(EV_RELEASE, used[k]);
    foreach (used[k]) offer_read(used[k]);

    released = cycle;
    while (expected.size() != 0 || read_checks.size() != 0) begin
      tick();
      if (cycle - released > 200) begin
        fail($sformatf("%0d verdicts and %0d debug reads missing after the walk", expected.size(),
                       read_checks.size()));
        expected.delete();
        read_checks.delete();
      end
    end
  endtask

  task automatic offer_read_later(input int index);
    read_check_t read;
    event_t      body;
    read       = '0;
    read.index = 11'(index);
    read.kind  = tainted.exists(index) ? READ_ANY : READ_ZERO;
    body       = '0;
    body.op    = EV_READ;
    body.conn  = 11'(index);
    event_offer.body = body;
    event_offer.read = read;
    event_pending    = 1'b1;
  endtask

  // MAIN SEQUENCE
  int unsigned offsets = 3 * SLOT_CYCLES;
  int unsigned seed = 1;
  int unsigned lengths [2] = '{LONG_RESET, SHORT_RESET};
  string       failed_offsets [4] = '{"", "", "", ""};
  string       kind;
  int          trials = 0;
  int          failed_trials = 0;

  initial begin
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ seed;
    #1;
    for (int k = 0; k < CONNECTIONS; k++) used.push_back(conn_index[k]);
    for (int k = 0; k < SPARES; k++) used.push_back(spare_index[k]);

    // Power-on reset, whose walk is skipped
    while (cycle < POWER_ON_CYCLES) tick();
    foreach (used[k]) offer_read(used[k]);
    if (first_accept - POWER_ON_CYCLES >= WALK_CYCLES / 2)
      fail($sformatf("first request taken %0d cycles after the power-on reset",
                     first_accept - POWER_ON_CYCLES));
    if (trial_errors != 0)
      $display("tb_engine_reset: power-on: FAIL: %s", first_message);

    for (int round = 0; round < 2; round++)
      for (int length = 0; length < 2; length++)
        for (int offset = 0; offset < int'(offsets); offset++) begin
          strict          = round == 0;
          trial_errors    = 0;
          first_message   = "";
          reset_length    = lengths[length];
          reset_offset    = offset;
          reset_scheduled = 1'b0;
          reset_seen      = 1'b0;
          random_state    = random_state ^ (32'(offset) << 8) ^ 32'(length) ^ 32'(round << 16);
          if (random_state == 0) random_state = 32'h9E37_79B9;

          prepare_trial();
          anchor_count    = 8 + random_below(16);
          traffic_accepts = 0;
          traffic         = 1'b1;
          begin
            int unsigned start;
            start = cycle;
            while (!reset_seen) begin
              traffic_item();
              if (cycle - start > TRIAL_LIMIT) stop("no reset within the trial's time");
            end
          end
          traffic = 1'b0;
          finish_walk();

          trials++;
          kind = strict ? "strict" : "mixed";
          if (trial_errors == 0)
            $display("%s reset %0d cycles, offset %0d: pass", kind, reset_length, offset);
          else begin
            failed_trials++;
            failed_offsets[2 * round + length] =
              $sformatf("%s %0d", failed_offsets[2 * round + length], offset);
            $display("%s reset %0d cycles, offset %0d: FAIL (%0d errors): %s; %s%s", kind,
                     reset_length, offset, trial_errors, first_message,
                     "requests before the reset: ", reset_requests);
          end
        end

    kind = WAN ? "wan" : "storage";
    $display("tb_engine_reset: %s, %0d trials, %0d failed, %0d errors", kind, trials,
             failed_trials, errors);
    for (int round = 0; round < 2; round++)
      for (int length = 0; length < 2; length++)
        if (failed_offsets[2 * round + length] != "") begin
          kind = round == 0 ? "strict" : "mixed";
          $display("tb_engine_reset: offsets failed with %0d-cycle resets, %s trials:%s",
                   lengths[length], kind, failed_offsets[2 * round + length]);
        end
    if (errors == 0) begin
      $display("tb_engine_reset: PASS");
      $finish;
    end else begin
      $display("tb_engine_reset: FAIL");
      $fatal(1, "tb_engine_reset: %0d errors", errors);
    end
  end

endmodule

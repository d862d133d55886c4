// Group engine of four ports: arbiter, connection lookup, receive state engine and interval unit.
module group_engine
  import toe_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                   clk,
  input  logic                   rst,

  // port queues
  input  logic [GROUP_PORTS-1:0] summary_valid,
  input  summary_t               summary [GROUP_PORTS],
  output logic [GROUP_PORTS-1:0] summary_ready,

  // event queue
  input  logic                   event_valid,
  input  event_t                 event_in,
  output logic                   event_ready,

  // verdicts and ACK requests
  output logic                   verdict_valid,
  output verdict_t               verdict,
  input  logic                   verdict_almost_full,
  output logic [GROUP_PORTS-1:0] ack_valid,
  output ack_request_t           ack_request,
  input  logic [GROUP_PORTS-1:0] ack_full,
  input  logic [GROUP_PORTS-1:0] ack_displaced,     // a request left a port's table unsent
  input  logic [10:0]            ack_displaced_conn [GROUP_PORTS],  // zero without a report

  // removal wait of the mover
  input  logic                   drain_idle,
  input  logic [GROUP_PORTS-1:0] removal_held,      // the ports still hold a request of the index
  output logic                   removal_idle,

  // debug read, a list row a cycle with the context at row 0
  output logic                   read_row_valid,
  output logic [LIST_ROW_W-1:0]  read_row_index,
  output interval_t [LIST_LANES-1:0] read_row,
  output context_t               read_context,
  output logic                   read_valid,

  // testbench trace
  output logic                   accept_valid,
  output logic [2:0]             accept_port,
  output logic [1:0]             accept_kind,
  output logic [31:0]            accept_index,
  output logic                   trace_valid,
  output logic [1:0]             trace_kind,
  output logic [1:0]             trace_port,
  output logic [10:0]            trace_conn,
  output logic                   trace_ack_full,
  output logic                   trace_owed,

  // counters
  output logic [15:0]            ecc_corrected,
  output logic [15:0]            ecc_failed,
  output logic [15:0]            hash_failed
);

  // SLOT SCHEDULE
  // Cycles count from the grant, and a request is granted every twelve
  // cycles. The lookup reads two ways a cycle. The context and list row 0
  // are read in STATE_CYCLE and the other rows one a cycle after it, each
  // three cycles from RAM to correction. The update of a request starts with
  // its corrected context and runs for UPDATE_STEPS steps, so the first
  // steps of the next request overlap its last ones. The row-by-row
  // forwarding that this needs is argued in engine_state. The tuple read of
  // a credit or sweep takes the hash RAM read port in the first cycle of the
  // next slot, which no lookup uses.
  localparam int LOOKUP_CYCLES = WAYS / 2;
  localparam int HASH_CYCLE    = 1;
  localparam int READ_CYCLE    = 2;
  localparam int COMPARE_CYCLE = READ_CYCLE + LOOKUP_CYCLES + 1;
  localparam int ENCODE_CYCLE  = COMPARE_CYCLE + 1;
  localparam int STATE_CYCLE   = ENCODE_CYCLE + 1;
  localparam int CORRECT_CYCLE = STATE_CYCLE + 3;
  localparam int FORWARD_CYCLE = CORRECT_CYCLE - 1;
  localparam int UPDATE_START  = CORRECT_CYCLE + 1;
  localparam int UPDATE_STEPS  = 16;
  localparam int TOKENS        = UPDATE_START + UPDATE_STEPS;

  // WRITE-BACK
  // The write pass of engine_receive starts LIST_ROWS + 4 steps into the
  // update. A storage row is written straight from the write pass, a WAN row
  // a cycle later through an encode register, and the context a cycle after
  // row 0. Where all of it lands before the next request reads, in storage,
  // nothing is forwarded. The request after next must read after the last
  // write in either variant.
  localparam int  WRITE_CYCLE     = UPDATE_START + LIST_ROWS + 4;
  localparam bit  ENCODE_STAGE    = LIST_ROWS > 1;
  localparam int  ROW_LANDS       = WRITE_CYCLE + 1 + int'(ENCODE_STAGE);   // row 0
  localparam int  CONTEXT_LANDS   = WRITE_CYCLE + 2;
  localparam int  LAST_LANDS      = ROW_LANDS + LIST_ROWS - 1;
  localparam int  NEXT_READ       = STATE_CYCLE + SLOT_CYCLES;
  localparam bit  FORWARD         = ROW_LANDS >= NEXT_READ || CONTEXT_LANDS >= NEXT_READ;

  if (LAST_LANDS >= NEXT_READ + SLOT_CYCLES || CONTEXT_LANDS >= NEXT_READ + SLOT_CYCLES)
  begin : g_writeback_check
    $error("group_engine: a result lands after the request after next reads");
  end

  // The stash is compared two entries a cycle from the read step, two cycles
  // after the grant that starts its address, and its last pair must be done
  // in the compare step.
  if (HASH_CYCLE + 1 != READ_CYCLE || READ_CYCLE + STASH / 2 - 1 != COMPARE_CYCLE) begin : g_stash_schedule
    $error("group_engine: the stash compare does not end in the compare step");
  end

  // INITIALISATION
  // Every hash row is cleared after reset, and no queue is served until the
  // clearing and the reset walk below are done.
  localparam int INIT_W = CONN_W;   // covers the hash rows too

  logic              init_active;
  logic [INIT_W-1:0] init_address;

  always_ff @(posedge clk)
    if (rst) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == INIT_W'(CONNS - 1)) init_active <= 1'b0;
    end

  logic [3:0] slot_count;
  logic       slot_start;

  always_ff @(posedge clk)
    if (rst || init_active) slot_count <= '0;
    else                    slot_count <= slot_count == 4'(SLOT_CYCLES - 1) ? '0 : slot_count + 1'b1;

  assign slot_start = !rst && !init_active && slot_count == '0;

  // RESET WALK
  // After a reset of eng_clk alone, the contexts and lists are kept, and
  // every index is visited twice before any queue is served: the first pass
  // fails each valid or unreadable connection, the second reports each index
  // that is removing. The first reset after configuration has nothing to
  // report, since the RAMs hold their configured zeros, so state_kept starts
  // low from configuration and skips that walk. A slot in which the verdict
  // queue is almost full carries an idle walk step.
  logic              state_kept = 1'b0;   // no reset, set once after configuration
  logic              walk_active;
  logic              walk_second;
  logic [CONN_W-1:0] walk_conn;
  walk_pass_e        walk_pass;

  always_ff @(posedge clk)
    if (!rst && !init_active) state_kept <= 1'b1;

  always_ff @(posedge clk)
    if (rst) begin
      walk_active <= state_kept;
      walk_second <= 1'b0;
      walk_conn   <= '0;
    end else if (slot_start && walk_active && !verdict_almost_full) begin
      walk_conn <= walk_conn + 1'b1;
      if (walk_conn == CONN_W'(CONNS - 1)) begin
        walk_second <= 1'b1;
        if (walk_second) walk_active <= 1'b0;
      end
    end

  assign walk_pass = !walk_active ? WALK_NONE
                   : verdict_almost_full ? WALK_IDLE
                   : walk_second ? WALK_REMOVED : WALK_FAIL;

  // ARBITER
  logic              grant;
  logic [1:0]        grant_kind;
  logic [1:0]        grant_port;

  engine_arbiter arbiter (
    .clk,
    .rst,
    .slot_start,
    .summary_valid,
    .summary_ready,
    .event_valid,
    .event_op(event_in.op),
    .verdict_almost_full,
    .hold            (walk_active),
    .event_ready,
    .grant,
    .grant_kind,
    .grant_port,
    .sweep_conn      ()
  );

  // OWED STEPS
  // The index of a request displaced from a port's table waits in owed_conn
  // for a sweep slot and takes every other one while it waits. Its step acts
  // as if ack_owed were set. A report that finds the register taken arms an
  // owed pass instead, a whole sweep pass from index 0 whose steps all act
  // so. The sweep index is kept here, because an owed step must not advance
  // it.
  logic              displaced;
  logic [CONN_W-1:0] displaced_conn;
  logic [10:0]       reported_conn;
  logic              sweep_slot, owed_turn, owed_pending, owed_last;
  logic              pass_armed, pass_active;
  logic [CONN_W-1:0] owed_conn, sweep_next, sweep_conn;
  logic              sweep_owed;

  // The ports' reports are registered here and taken a cycle later. Taken
  // straight from the ports, they met the sweep grant in the owed register's
  // enable, a path from the arbiter through the ports and back in one cycle.
  always_comb begin
    reported_conn = '0;
    for (int port = 0; port < GROUP_PORTS; port++)
      reported_conn = reported_conn | ack_displaced_conn[port];
  end

  always_ff @(posedge clk) begin
    displaced      <= !rst && ack_displaced != '0;
    displaced_conn <= reported_conn[CONN_W-1:0];
  end

  assign sweep_slot = grant && grant_kind == 2'd2 && !walk_active;
  assign owed_turn  = owed_pending && !owed_last;
  assign sweep_conn = owed_turn ? owed_conn : sweep_next;
  assign sweep_owed = owed_turn || pass_active;

  always_ff @(posedge clk)
    if (rst) begin
      owed_pending <= 1'b0;
      owed_last    <= 1'b0;
      pass_armed   <= 1'b0;
      pass_active  <= 1'b0;
      sweep_next   <= '0;
    end else begin
      if (sweep_slot) begin
        owed_last <= owed_turn;
        if (!owed_turn) begin
          sweep_next <= sweep_next + 1'b1;
          if (sweep_next == CONN_W'(CONNS - 1)) begin
            pass_active <= pass_armed;
            pass_armed  <= 1'b0;
          end
        end
      end

      if (displaced && (!owed_pending || sweep_slot && owed_turn)) begin
        owed_pending <= 1'b1;
        owed_conn    <= displaced_conn;
      end else if (displaced) begin
        pass_armed   <= 1'b1;
      end else if (sweep_slot && owed_turn) begin
        owed_pending <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // OWED CHECK
  // Every report taken must meet an owed step on its index. A pass-armed
  // report can wait out the pass in progress and then a whole pass, and owed
  // register steps can take every other sweep slot of both, which bounds the
  // wait at four sweep slots an index.
  localparam int unsigned OWED_LIMIT = 4 * CONNS + 2;   // sweep slots

  int unsigned owed_since [int unsigned];
  int unsigned sweep_count;

  always @(posedge clk)
    if (rst) begin
      owed_since.delete();
      sweep_count <= 0;
    end else begin
      if (sweep_slot) begin
        if (sweep_owed) owed_since.delete(int'(sweep_conn));
        foreach (owed_since[index])
          if (sweep_count - owed_since[index] > OWED_LIMIT)
            $fatal(1, "group_engine %0d: conn %0d displaced %0d sweep slots ago, no owed step since",
                   GROUP, index, sweep_count - owed_since[index]);
        sweep_count <= sweep_count + 1;
      end
      /* verilator lint_off BLKSEQ */
      if (displaced && !owed_since.exists(int'(displaced_conn)))
        owed_since[int'(displaced_conn)] = sweep_count;
      /* verilator lint_on BLKSEQ */
    end
`endif

  // REMOVAL WAIT
  // The mover reports a removal complete only when drain_idle is high, so the
  // ports' matches on the index it holds extend that wait.
  assign removal_idle = drain_idle && removal_held == '0;

  logic [TOKENS-1:0] token;

  always_ff @(posedge clk)
    if (rst) token[TOKENS-1:1] <= '0;
    else     token[TOKENS-1:1] <= token[TOKENS-2:0];

  assign token[0] = grant;

  // ACCEPT TRACE
  logic [31:0] accept_count;

  always_ff @(posedge clk)
    if (rst) begin
      accept_valid <= 1'b0;
      accept_count <= '0;
    end else begin
      accept_valid <= grant;
      if (grant) begin
        accept_kind  <= grant_kind;
        accept_port  <= grant_kind == 2'd0 ? {1'b0, grant_port} : grant_kind == 2'd1 ? 3'd4 : 3'd5;
        accept_index <= accept_count;
        accept_count <= accept_count + 1'b1;
      end
    end

  // REQUEST REGISTER
  logic [1:0]        request_kind;
  logic              request_owed;
  walk_pass_e        request_walk;
  logic              request_install;
  logic [1:0]        request_port;
  logic [CONN_W-1:0] request_conn;
  summary_t          request_summary;
  event_t            request_event;

  always_ff @(posedge clk)
    if (grant) begin
      request_kind    <= walk_active ? 2'd3 : grant_kind;
      request_owed    <= sweep_owed;
      request_walk    <= walk_pass;
      request_install <= grant_kind == 2'd1 && event_in.op == EV_INSTALL;
      request_port    <= grant_port;
      request_summary <= summary[grant_port];
      request_event   <= event_in;
      request_conn    <= walk_active ? walk_conn
                       : grant_kind == 2'd1 ? event_in.conn[CONN_W-1:0] : sweep_conn;
    end

  // LOOKUP
  logic [95:0]          install_tuple;
  logic [95:0]          tuple;
  logic                 lookup_hit;
  logic                 lookup_hash_error;
  logic [10:0]          lookup_conn;
  logic [1:0]           place_kind;
  logic [1:0]           place_way;
  logic [2:0]           place_entry;
  logic [BUCKET_W-1:0]  bucket0;
  logic [BUCKET_W-1:0]  bucket1;
  logic                 slot_write_valid;
  logic                 slot_write_stash;
  logic [11:0]          slot_write_slot;
  logic [107:0]         slot_write_data;
  logic                 tuple_read_valid;
  logic                 tuple_read_stash;
  logic [11:0]          tuple_read_slot;
  logic [107:0]         tuple_read_data;

  assign install_tuple = {request_event.peer_ip, request_event.local_ip,
                          request_event.peer_port, request_event.local_port};
  assign tuple         = request_install ? install_tuple
                                         : {request_summary.src_ip, request_summary.dst_ip,
                                            request_summary.src_port, request_summary.dst_port};

  engine_lookup #(.LOOKUP_CYCLES(LOOKUP_CYCLES)) lookup (
    .clk,
    .rst,
    .init_write      (init_active),
    .init_address    (init_address[BUCKET_W:0]),
    .tuple,
    .install_tuple,
    .hash0           (request_summary.hash0),
    .hash1           (request_summary.hash1),
    .hash_from_tuple (request_install),
    .hash_step       (token[HASH_CYCLE]),
    .read_step       (token[READ_CYCLE +: LOOKUP_CYCLES]),
    .load_step       (token[READ_CYCLE + 1 +: LOOKUP_CYCLES]),
    .stash_step      (token[HASH_CYCLE - 1 +: STASH / 2]),
    .compare_step    (token[COMPARE_CYCLE]),
    .encode_step     (token[ENCODE_CYCLE]),
    .hit             (lookup_hit),
    .hit_conn        (lookup_conn),
    .hash_error      (lookup_hash_error),
    .place_kind,
    .place_way,
    .place_entry,
    .bucket0,
    .bucket1,
    .slot_write_valid,
    .slot_write_stash,
    .slot_write_slot,
    .slot_write_data,
    .tuple_read_valid,
    .tuple_read_stash,
    .tuple_read_slot,
    .tuple_read_data
  );

  // CONTEXT AND INTERVAL STATE
  logic [CONN_W-1:0]          state_conn;
  context_t                   ram_context;
  logic [4:0]                 ram_single;
  logic                       ram_double;
  logic                       row_load;
  logic [LIST_ROW_W-1:0]      row_load_index;
  interval_t [LIST_LANES-1:0] row_load_data;
  logic                       writeback_valid;
  logic [CONN_W-1:0]          writeback_conn;
  context_t                   writeback_context;
  logic                       row_write;
  logic [LIST_ROW_W-1:0]      row_write_index;
  interval_t [LIST_LANES-1:0] row_write_data;

  assign state_conn = request_kind == 2'd0 ? lookup_conn[CONN_W-1:0] : request_conn;

  engine_state #(.FORWARD(FORWARD), .ENCODE_STAGE(ENCODE_STAGE)) state (
    .clk,
    .read_step        (token[STATE_CYCLE +: LIST_ROWS]),
    .read_conn        (state_conn),
    .forward_step     (token[FORWARD_CYCLE]),
    .correct_step     (token[CORRECT_CYCLE +: LIST_ROWS]),
    .ram_context,
    .ram_single,
    .ram_double,
    .row_load,
    .row_load_index,
    .row_load_data,
    .writeback_valid,
    .writeback_conn,
    .writeback_context,
    .row_write,
    .row_write_index,
    .row_write_data
  );

  // UPDATE REQUEST
  // The request moves into these registers as its update starts, a cycle
  // before the next grant reloads the request register.
  typedef struct packed {
    logic [1:0]          kind;
    logic                owed;
    walk_pass_e          walk;
    logic [1:0]          port;
    logic [CONN_W-1:0]   conn;
    summary_t            summary;
    logic [31:0]         seq_end;
    logic [31:0]         seq_last;
    event_t              event_in;
    logic                hit;
    logic                hash_error;
    logic [1:0]          place_kind;
    logic [1:0]          place_way;
    logic [2:0]          place_entry;
    logic [BUCKET_W-1:0] bucket0;
    logic [BUCKET_W-1:0] bucket1;
  } update_t;

  update_t request_update;
  update_t update;

  always_comb begin
    request_update.kind        = request_kind;
    request_update.owed        = request_owed;
    request_update.walk        = request_walk;
    request_update.port        = request_port;
    request_update.conn        = state_conn;
    request_update.summary     = request_summary;
    request_update.seq_end     = request_summary.seq + 32'(request_summary.payload_length);
    request_update.seq_last    = request_summary.seq + 32'(request_summary.payload_length) +
                                 32'(request_summary.tcp_flags[FLAG_FIN]) - 32'd1;
    request_update.event_in    = request_event;
    request_update.hit         = lookup_hit;
    request_update.hash_error  = lookup_hash_error;
    request_update.place_kind  = place_kind;
    request_update.place_way   = place_way;
    request_update.place_entry = place_entry;
    request_update.bucket0     = bucket0;
    request_update.bucket1     = bucket1;
  end

  if (UPDATE_START - 1 > SLOT_CYCLES) begin : g_request_check
    $error("group_engine: the request register is reloaded before its update starts");
  end

  always_ff @(posedge clk)
    if (token[UPDATE_START - 1]) update <= request_update;

  engine_receive #(.STEPS(UPDATE_STEPS)) receive (
    .clk,
    .rst,
    .step               (token[UPDATE_START +: UPDATE_STEPS]),
    .request_kind       (update.kind),
    .request_owed       (update.owed),
    .request_walk       (update.walk),
    .request_port       (update.port),
    .request_conn       (update.conn),
    .request_summary    (update.summary),
    .request_seq_end    (update.seq_end),
    .request_seq_last   (update.seq_last),
    .request_event      (update.event_in),
    .lookup_hit         (update.hit),
    .lookup_hash_error  (update.hash_error),
    .place_kind         (update.place_kind),
    .place_way          (update.place_way),
    .place_entry        (update.place_entry),
    .place_bucket0      (update.bucket0),
    .place_bucket1      (update.bucket1),
    .current            (ram_context),
    .ram_single,
    .ram_double,
    .row_load,
    .row_load_index,
    .row_load_data,
    .writeback_valid,
    .writeback_conn,
    .writeback_context,
    .row_write,
    .row_write_index,
    .row_write_data,
    .slot_write_valid,
    .slot_write_stash,
    .slot_write_slot,
    .slot_write_data,
    .tuple_read_valid,
    .tuple_read_stash,
    .tuple_read_slot,
    .tuple_read_data,
    .ack_full,
    .verdict_valid,
    .verdict,
    .ack_valid,
    .ack_request,
    .read_row_valid,
    .read_row_index,
    .read_row,
    .read_context,
    .read_valid,
    .trace_valid,
    .trace_kind,
    .trace_port,
    .trace_conn,
    .trace_ack_full,
    .trace_owed,
    .ecc_corrected,
    .ecc_failed
  );

  // HASH CHECK COUNTER
  always_ff @(posedge clk)
    if (rst)
      hash_failed <= '0;
    else if (verdict_valid && !verdict.event_record && verdict.action == ACT_EXCEPTION
             && verdict.reason == EXC_HASH)
      hash_failed <= hash_failed + 1'b1;

endmodule

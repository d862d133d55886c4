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

  // debug read
  output logic                   read_start,
  output logic                   read_valid,
  output context_t               read_context,
  output interval_t [NIV-1:0]    read_intervals,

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

  // counters
  output logic [15:0]            ecc_corrected,
  output logic [15:0]            ecc_failed
);

  // SLOT SCHEDULE
  // Cycles count from the grant, and a request is granted every twelve
  // cycles. The lookup reads two ways a cycle. The WAN interval list is
  // read four entries a cycle over INTERVAL_STEPS cycles from STATE_CYCLE,
  // each group three cycles from RAM to correction, and written back one
  // group a cycle from step 11 of the update, after the context in step 9.
  // The update of each request runs for one slot from UPDATE_START, so the
  // next request's update starts on its result. The tuple read of a credit
  // or sweep takes the hash RAM read port in a cycle of the slot that no
  // lookup uses (the first cycle in storage, the eighth in WAN).
  //
  // Forwarding in WAN, with R = STATE_CYCLE and S = INTERVAL_STEPS: request n
  // reads in cycles R to R+S-1, writes its context in R+S+12 and its list in
  // R+S+14 to R+2S+13. Request n+1 reads in R+12 to R+S+11, before any of
  // those writes, so it takes n's result from the write-back register,
  // deciding in R+S+13 and loading in R+S+14, which are steps 10 and 11 of
  // n's update, while that register holds. Request n+2 reads from R+24,
  // after n's last write for S up to 5. Reads fall in slot cycles R to R+S-1,
  // the context write in R+S and the list writes in R+S+2 to R+2S+1 (modulo
  // 12), so no read meets a write for S up to 5 either. Storage writes the
  // whole list with the context, in R+13.
  localparam int LOOKUP_CYCLES  = WAYS / 2;
  localparam int INTERVAL_STEPS = WAN ? 4 : 1;
  localparam int HASH_CYCLE     = 1;
  localparam int READ_CYCLE     = 2;
  localparam int COMPARE_CYCLE  = READ_CYCLE + LOOKUP_CYCLES + 1;
  localparam int ENCODE_CYCLE   = COMPARE_CYCLE + 1;
  localparam int STATE_CYCLE    = ENCODE_CYCLE + 1;
  localparam int CORRECT_CYCLE  = STATE_CYCLE + 3;                    // first group
  localparam int FORWARD_CYCLE  = STATE_CYCLE + INTERVAL_STEPS + 1;
  localparam int UPDATE_START   = STATE_CYCLE + INTERVAL_STEPS + 3;
  localparam int HOLD_CYCLE     = SLOT_CYCLES;                        // last cycle of the request register
  localparam int TUPLE_STEP     = WAN ? 5 : 1;
  localparam int TOKENS         = UPDATE_START + SLOT_CYCLES;

  // The stash is compared two entries a cycle from the read step, a cycle
  // after the hash step that starts its address, and its last pair must be
  // done in the compare step.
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
  logic [CONN_W-1:0] sweep_conn;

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
    .sweep_conn
  );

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
  walk_pass_e        request_walk;
  logic              request_install;
  logic [1:0]        request_port;
  logic [CONN_W-1:0] request_conn;
  summary_t          request_summary;
  event_t            request_event;

  always_ff @(posedge clk)
    if (grant) begin
      request_kind    <= walk_active ? 2'd3 : grant_kind;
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
    .stash_step      (token[HASH_CYCLE +: STASH / 2]),
    .compare_step    (token[COMPARE_CYCLE]),
    .encode_step     (token[ENCODE_CYCLE]),
    .hit             (lookup_hit),
    .hit_conn        (lookup_conn),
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
  logic [CONN_W-1:0]   state_conn;
  context_t            ram_context;
  interval_t [NIV-1:0] ram_intervals;
  logic [2+NIV-1:0]    ram_single;
  logic [2+NIV-1:0]    ram_double;
  logic                writeback_valid;
  logic                writeback_write;
  logic [CONN_W-1:0]   writeback_conn;
  context_t            writeback_context;
  interval_t [NIV-1:0] writeback_intervals;

  assign state_conn = request_kind == 2'd0 ? lookup_conn[CONN_W-1:0] : request_conn;

  engine_state #(.STEPS(INTERVAL_STEPS)) state (
    .clk,
    .read_step      (token[STATE_CYCLE +: INTERVAL_STEPS]),
    .read_conn      (state_conn),
    .forward_step   (token[FORWARD_CYCLE]),
    .correct_step   (token[CORRECT_CYCLE +: INTERVAL_STEPS]),
    .ram_context,
    .ram_intervals,
    .ram_single,
    .ram_double,
    .writeback_valid,
    .write_step     (writeback_write),
    .write_conn     (writeback_conn),
    .write_context  (writeback_context),
    .write_intervals(writeback_intervals)
  );

  // The debug read result is the state held through the update.
  assign read_context   = ram_context;
  assign read_intervals = ram_intervals;

  // UPDATE REQUEST
  // The request moves into these registers as its update starts. The next
  // grant reloads the request register in the last cycle of the slot, so in
  // WAN, where the update starts later, the request waits in a held copy.
  typedef struct packed {
    logic [1:0]          kind;
    walk_pass_e          walk;
    logic [1:0]          port;
    logic [CONN_W-1:0]   conn;
    summary_t            summary;
    logic [31:0]         seq_end;
    logic [31:0]         seq_last;
    event_t              event_in;
    logic                hit;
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
    request_update.walk        = request_walk;
    request_update.port        = request_port;
    request_update.conn        = state_conn;
    request_update.summary     = request_summary;
    request_update.seq_end     = request_summary.seq + 32'(request_summary.payload_length);
    request_update.seq_last    = request_summary.seq + 32'(request_summary.payload_length) +
                                 32'(request_summary.tcp_flags[FLAG_FIN]) - 32'd1;
    request_update.event_in    = request_event;
    request_update.hit         = lookup_hit;
    request_update.place_kind  = place_kind;
    request_update.place_way   = place_way;
    request_update.place_entry = place_entry;
    request_update.bucket0     = bucket0;
    request_update.bucket1     = bucket1;
  end

  if (UPDATE_START - 1 > HOLD_CYCLE) begin : g_request_hold
    update_t held;

    always_ff @(posedge clk) begin
      if (token[HOLD_CYCLE])       held   <= request_update;
      if (token[UPDATE_START - 1]) update <= held;
    end
  end else begin : g_request_direct
    always_ff @(posedge clk)
      if (token[UPDATE_START - 1]) update <= request_update;
  end

  engine_receive #(.TUPLE_STEP(TUPLE_STEP)) receive (
    .clk,
    .rst,
    .step               (token[UPDATE_START +: SLOT_CYCLES]),
    .request_kind       (update.kind),
    .request_walk       (update.walk),
    .request_port       (update.port),
    .request_conn       (update.conn),
    .request_summary    (update.summary),
    .request_seq_end    (update.seq_end),
    .request_seq_last   (update.seq_last),
    .request_event      (update.event_in),
    .lookup_hit         (update.hit),
    .place_kind         (update.place_kind),
    .place_way          (update.place_way),
    .place_entry        (update.place_entry),
    .place_bucket0      (update.bucket0),
    .place_bucket1      (update.bucket1),
    .current            (ram_context),
    .current_list       (ram_intervals),
    .ram_single,
    .ram_double,
    .writeback_valid,
    .writeback_write,
    .writeback_conn,
    .writeback_context,
    .writeback_intervals,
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
    .read_start,
    .read_valid,
    .trace_valid,
    .trace_kind,
    .trace_port,
    .trace_conn,
    .trace_ack_full,
    .ecc_corrected,
    .ecc_failed
  );

endmodule

// Receive state engine: forwarding, acceptance and window, events, ACK request and verdict of one request a slot.
module engine_receive
  import toe_pkg::*;
#(
  parameter int STEPS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [STEPS-1:0]       step,

  // request, steady through the update
  input  logic [1:0]             request_kind,     // 0 segment, 1 event, 2 sweep, 3 walk
  input  logic                   request_owed,     // a sweep step that acts as if ack_owed were set
  input  walk_pass_e             request_walk,
  input  logic [1:0]             request_port,
  input  logic [CONN_W-1:0]      request_conn,
  input  summary_t               request_summary,
  input  logic [31:0]            request_seq_end,  // seq + payload_length
  input  logic [31:0]            request_seq_last, // seq + payload_length + FIN - 1
  input  event_t                 request_event,
  input  logic                   lookup_hit,
  input  logic                   lookup_hash_error, // no match, and a slot read fails its check
  input  logic [1:0]             place_kind,
  input  logic [1:0]             place_way,
  input  logic [2:0]             place_entry,
  input  logic [BUCKET_W-1:0]    place_bucket0,
  input  logic [BUCKET_W-1:0]    place_bucket1,

  // state as read, corrected and forwarded, the context steady through the
  // update and the rows a row a cycle
  input  context_t               current,
  input  logic [4:0]             ram_single,
  input  logic                   ram_double,
  input  logic                   row_load,
  input  logic [LIST_ROW_W-1:0]  row_load_index,
  input  interval_t [LIST_LANES-1:0] row_load_data,

  // write-back, the context register and the rows of the write pass
  output logic                   writeback_valid,
  output logic [CONN_W-1:0]      writeback_conn,
  output context_t               writeback_context,
  output logic                   row_write,
  output logic [LIST_ROW_W-1:0]  row_write_index,
  output interval_t [LIST_LANES-1:0] row_write_data,

  // hash slots
  output logic                   slot_write_valid,
  output logic                   slot_write_stash,
  output logic [11:0]            slot_write_slot,
  output logic [107:0]           slot_write_data,
  output logic                   tuple_read_valid,
  output logic                   tuple_read_stash,
  output logic [11:0]            tuple_read_slot,
  input  logic [107:0]           tuple_read_data,

  // results
  input  logic [GROUP_PORTS-1:0] ack_full,
  output logic                   verdict_valid,
  output verdict_t               verdict,
  output logic [GROUP_PORTS-1:0] ack_valid,
  output ack_request_t           ack_request,
  output logic                   read_row_valid,    // EV_READ, a row a cycle, the context with row 0
  output logic [LIST_ROW_W-1:0]  read_row_index,
  output interval_t [LIST_LANES-1:0] read_row,
  output context_t               read_context,
  output logic                   read_valid,        // with the last row
  output logic                   trace_valid,
  output logic [1:0]             trace_kind,
  output logic [1:0]             trace_port,
  output logic [10:0]            trace_conn,
  output logic                   trace_ack_full,
  output logic                   trace_owed,
  output logic [15:0]            ecc_corrected,
  output logic [15:0]            ecc_failed
);

  localparam int OFF_W = RING_W + 1;
  localparam logic [31:0] RING_BYTES = 32'(1) << RING_W;
  localparam int ROWS = LIST_ROWS;

  // UPDATE STEPS
  // Step 0 is the first cycle with the context. Row r leaves the row store
  // in step r + 1, is compared in step r + 2 and accumulated in step r + 3.
  // The row address of the store is registered from the step before. The
  // ECC flags of every row have settled in step ROWS, the slot write lands a
  // step after SLOT_STEP, and the write pass runs from WRITE_STEP, where the
  // decisions are steady. The ACK request leaves a cycle after its last SACK
  // block is loaded, and at least three steps after the decisions, for the
  // window. The next request's update starts in step SLOT_CYCLES, so what
  // the ACK request takes from this one is held from ACK_LOAD.
  localparam int TUPLE_STEP   = 1;
  localparam int SLOT_STEP    = 4;
  localparam int RESOLVE_STEP = 3 + ROWS;
  localparam int WRITE_STEP   = RESOLVE_STEP + 1;
  localparam int ACK_STEP     = ROWS > 2 ? WRITE_STEP + ROWS + 1 : WRITE_STEP + 3;
  localparam int ACK_LOAD     = ACK_STEP - 1 < SLOT_CYCLES ? ACK_STEP - 1 : SLOT_CYCLES - 1;

  if (ACK_STEP >= STEPS || ROWS > SLOT_STEP) begin : g_step_check
    $error("engine_receive: the update does not fit its steps");
  end

  typedef enum logic [2:0] {
    PATH_NOT_TCP,
    PATH_BAD,
    PATH_MISS,
    PATH_ECC,
    PATH_FAILED,
    PATH_CONTROL,
    PATH_NO_ACK,
    PATH_CHECK
  } path_e;

  logic is_segment;
  logic is_event;
  logic is_sweep;
  logic is_walk;

  assign is_segment = request_kind == 2'd0;
  assign is_event   = request_kind == 2'd1;
  assign is_sweep   = request_kind == 2'd2;
  assign is_walk    = request_kind == 2'd3;

  logic [31:0] seq;
  logic [10:0] payload;
  logic        fin;
  logic [11:0] segment_length;

  assign seq            = request_summary.seq;
  assign payload        = request_summary.payload_length;
  assign fin            = request_summary.tcp_flags[FLAG_FIN];
  assign segment_length = 12'(payload) + 12'(fin);

  // STATE IN USE
  logic has_context;

  always_comb begin
    has_context = 1'b0;
    if (is_segment) has_context = request_summary.frame_class == CLS_TCP && lookup_hit;
    if (is_sweep)   has_context = 1'b1;
    if (is_walk)    has_context = request_walk != WALK_IDLE;
    if (is_event)
      case (request_event.op)
        EV_INSTALL, EV_REMOVE, EV_CREDIT, EV_READ, EV_RELEASE: has_context = 1'b1;
        default: has_context = 1'b0;
      endcase
  end

  logic        uses_context;
  logic        ecc_bad;

  // The request and its context are steady from step 0 to step 11, so the
  // update registers load every cycle and each settles one step after its
  // inputs. Only pulses, counters and the ack_full sample use the strobes.
  // The double-error flag covers the last row from step ROWS on.
  always_ff @(posedge clk) begin
    uses_context <= has_context;
    ecc_bad      <= has_context && ram_double;
  end

  // ECC COUNTERS
  // The reset walk rewrites single-bit faults without counting them.
  logic [4:0] corrected_words;
  logic       count_step;

  always_ff @(posedge clk)
    if (rst) begin
      ecc_corrected <= '0;
      ecc_failed    <= '0;
      count_step    <= 1'b0;
    end else begin
      corrected_words <= has_context && !is_walk ? ram_single : '0;
      count_step      <= step[ROWS + 1];
      if (count_step) begin
        ecc_corrected <= ecc_corrected + 16'(corrected_words);
        ecc_failed    <= ecc_failed + 16'(ecc_bad && !is_walk);
      end
    end

  // OFFSETS FROM RCV.NXT
  logic [31:0] rcv_nxt;
  logic [31:0] window_edge;
  logic [31:0] window_diff;
  logic        window_open;
  logic [31:0] offset;
  logic [31:0] offset_last;
  logic [31:0] offset_end;
  logic [31:0] credit_edge;
  path_e       path;
  logic        path_before_ecc;     // decided without the state
  path_e       path_final;

  assign rcv_nxt     = current.rcv_nxt;
  assign window_edge = current.window_edge;

  always_ff @(posedge clk) begin
    window_diff <= window_edge - rcv_nxt;
    window_open <= seq_lt(rcv_nxt, window_edge);
    offset      <= seq - rcv_nxt;
    offset_last <= request_seq_last - rcv_nxt;
    offset_end  <= request_seq_end - rcv_nxt;
    credit_edge <= seq_lt(window_edge, request_event.window_edge) ? request_event.window_edge
                                                                  : window_edge;
    path_before_ecc <= !is_segment || request_summary.frame_class != CLS_TCP || !lookup_hit;
    if (!is_segment)                                   path <= PATH_BAD;
    else if (request_summary.frame_class == CLS_EXCEPTION) path <= PATH_NOT_TCP;
    else if (request_summary.frame_class != CLS_TCP)   path <= PATH_BAD;
    else if (!lookup_hit)                              path <= PATH_MISS;
    else if (!current.valid)                           path <= PATH_MISS;
    else if (current.failed)                           path <= PATH_FAILED;
    else if (request_summary.tcp_flags[FLAG_SYN] || request_summary.tcp_flags[FLAG_RST] ||
             request_summary.tcp_flags[FLAG_URG])      path <= PATH_CONTROL;
    else if (!request_summary.tcp_flags[FLAG_ACK])     path <= PATH_NO_ACK;
    else                                               path <= PATH_CHECK;
  end

  // A double error is known only after the last row, so it overrides the
  // path where the update uses it.
  assign path_final = !path_before_ecc && ecc_bad ? PATH_ECC : path;

  // EVENTS
  logic is_install;
  logic is_remove;
  logic is_credit;
  logic is_read;
  logic is_neighbor;
  logic is_release;
  logic install_busy;
  logic install_ok;
  logic install_full;
  logic remove_ok;
  logic connection_live;

  assign is_install  = is_event && request_event.op == EV_INSTALL;
  assign is_remove   = is_event && request_event.op == EV_REMOVE;
  assign is_credit   = is_event && request_event.op == EV_CREDIT;
  assign is_read     = is_event && request_event.op == EV_READ;
  assign is_neighbor = is_event && request_event.op == EV_NEIGHBOR;
  assign is_release  = is_event && request_event.op == EV_RELEASE;

  assign install_busy    = current.valid || current.removing || lookup_hit;
  assign install_full    = place_kind == 2'd3;
  assign install_ok      = is_install && !ecc_bad && !install_busy && !install_full;
  assign remove_ok       = is_remove && !ecc_bad && current.valid;
  assign connection_live = !ecc_bad && current.valid && !current.failed;

  // SLOT WRITE
  // Install and remove write their hash slot a step after SLOT_STEP, in the
  // cycle after the next request's bucket reads.
  logic [11:0] placed_slot;

  always_comb begin
    placed_slot = '0;
    if (place_kind == 2'd2)
      placed_slot[2:0] = place_entry;
    else
      placed_slot = {place_kind[0], 9'(place_kind[0] ? place_bucket1 : place_bucket0), place_way};
  end

  always_ff @(posedge clk)
    if (rst) begin
      slot_write_valid <= 1'b0;
    end else begin
      slot_write_valid <= step[SLOT_STEP] && (install_ok || remove_ok);
    end

  always_ff @(posedge clk) begin
    slot_write_stash <= install_ok ? place_kind == 2'd2 : current.slot_stash;
    slot_write_slot  <= install_ok ? placed_slot : current.slot;
    slot_write_data  <= install_ok ? {1'b1, 11'(request_conn), request_event.peer_ip,
                                      request_event.local_ip, request_event.peer_port,
                                      request_event.local_port}
                                   : '0;
  end

  assign tuple_read_valid = step[TUPLE_STEP];
  assign tuple_read_stash = current.slot_stash;
  assign tuple_read_slot  = current.slot;

  // NEIGHBOR TABLE
  logic [64:0] neighbor_entry;

  engine_neighbors neighbors (
    .clk,
    .write_enable(step[1] && is_neighbor),
    .write_index (request_event.neighbor),
    .write_data  ({request_event.peer_mac, request_event.vlan, request_event.vlan_tci}),
    .read_index  (current.neighbor),
    .read_data   (neighbor_entry)
  );

  // ACCEPTANCE
  logic [31:0] window;
  logic        start_inside;
  logic        last_inside;
  logic        offset_zero;
  logic [31:0] kept_start_full;
  logic [31:0] kept_end_full;
  logic [10:0] trim_front;
  logic [31:0] base_diff;

  assign window = window_open ? window_diff : '0;

  always_ff @(posedge clk) begin
    start_inside    <= !offset[31] && seq_lt(offset, window);
    last_inside     <= !offset_last[31] && seq_lt(offset_last, window);
    offset_zero     <= offset == '0;
    kept_start_full <= offset[31] ? '0 : offset;
    kept_end_full   <= offset_end < window ? offset_end : window;
    trim_front      <= offset[31] ? 11'(-offset) : '0;
    base_diff       <= (is_credit ? credit_edge : window_edge) - rcv_nxt;
  end

  logic              acceptable;
  logic              in_order;
  logic              beyond;            // kept start after rcv_nxt
  logic              ring_overflow;
  logic [10:0]       keep_length;
  logic              accept_raw;
  logic              kept_any;
  logic              kept_to_end;       // the window leaves the payload end alone

  // A segment whose payload lies wholly below rcv_nxt passes the test only
  // through a FIN that lands on rcv_nxt, and it keeps nothing.
  always_comb begin
    if (segment_length == '0) accept_raw = window_open ? start_inside : offset_zero;
    else                      accept_raw = window_open && (start_inside || last_inside);
    kept_any = kept_end_full != kept_start_full;
  end

  always_ff @(posedge clk) begin
    acceptable    <= accept_raw;
    kept_to_end   <= kept_start_full == '0 && kept_end_full == offset_end;
    in_order      <= path == PATH_CHECK && accept_raw && payload != '0 && kept_any &&
                     kept_start_full == '0;
    beyond        <= path == PATH_CHECK && accept_raw && payload != '0 && kept_any &&
                     kept_start_full != '0;
    ring_overflow <= kept_end_full > RING_BYTES;
    keep_length   <= 11'(kept_end_full - kept_start_full);
  end

  // INTERVAL LIST
  logic                mode_clear;          // new list empty
  logic                took;
  logic                drain_found;
  logic [OFF_W-1:0]    drain_end;
  logic                covered;
  logic                merged;
  logic                inserted;
  logic [2:0]          blocks;
  logic [LIST_ROW_W-1:0] row_old_index;
  interval_t [LIST_LANES-1:0] row_old_data;
  sack_block_t [SACK_MAX-1:0] sack;
  logic [ROWS-1:0]     store_step;
  logic [ROWS-1:0]     accumulate_step;
  logic [ROWS-1:0]     write_step;

  // WRITE PASS
  // A write pass that has begun runs to its end through a reset, so that an
  // index takes the context and every row of its own request or keeps its
  // old state. The hash clear after a reset holds the next grant back for
  // hundreds of cycles, long after the pass has ended.
  localparam int PASS = ROWS > 1 ? ROWS - 1 : 1;

  /* verilator lint_off PROCASSINIT */
  logic [PASS:1] pass_tail = '0;
  /* verilator lint_on PROCASSINIT */
  logic [PASS:0] pass_step;      // write pass step k, WRITE_STEP + k
  logic [ROWS-1:0] pass_store;   // row r read for the write pass

  assign pass_step  = {pass_tail, step[WRITE_STEP]};
  assign pass_store = ROWS'({pass_step, step[WRITE_STEP - 1]});

  always_ff @(posedge clk)
    pass_tail <= pass_step[PASS-1:0];

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  logic pass_cut = 1'b0;         // the pass has met a reset
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (rst && |pass_step)   pass_cut <= 1'b1;
    else if (!(|pass_step))  pass_cut <= 1'b0;
    if (pass_cut && |step)
      $error("engine_receive: a request reached its update before a write pass cut by reset had ended");
  end
`endif

  assign store_step      = step[0 +: ROWS] | pass_store;
  assign accumulate_step = step[3 +: ROWS];
  assign write_step      = pass_step[ROWS-1:0];

  engine_intervals intervals (
    .clk,
    .row_load,
    .row_load_index,
    .row_load_data,
    .store_step,
    .accumulate_step,
    .resolve_step   (step[RESOLVE_STEP]),
    .write_step,
    .rcv_nxt,
    .kept_start     (kept_start_full[OFF_W-1:0]),
    .kept_end       (kept_end_full[OFF_W-1:0]),
    .in_order,
    .out_of_order   (beyond && !ring_overflow),
    .clear          (mode_clear),
    .drain_found,
    .drain_end,
    .took,
    .covered,
    .merged,
    .inserted,
    .blocks,
    .row_write,
    .row_write_index,
    .row_write_data,
    .row_old_index,
    .row_old_data,
    .sack
  );

  // FIN AND NEW RCV.NXT
  logic        fin_whole;
  logic        fin_accept;
  logic [31:0] rcv_final;
  logic [31:0] window_left;
  logic        window_after;       // new rcv_nxt before the window edge
  logic [15:0] drain_length;

  // The FIN lands on rcv_nxt unless a drain moves it further.
  always_ff @(posedge clk)
    fin_whole <= path == PATH_CHECK && fin && acceptable && kept_to_end;

  // The advance of rcv_nxt is registered before it is added, which keeps
  // two carry chains out of one cycle.
  logic [OFF_W:0] delta;

  always_ff @(posedge clk) begin
    automatic logic draining   = in_order && drain_found;
    automatic logic accept_now = fin_whole && !draining;
    if (draining)      delta <= (OFF_W+1)'(drain_end);
    else if (in_order) delta <= (OFF_W+1)'(keep_length) + (OFF_W+1)'(accept_now);
    else               delta <= (OFF_W+1)'(accept_now);
    fin_accept   <= accept_now;
    drain_length <= draining ? 16'(drain_end - OFF_W'(keep_length)) : '0;
    rcv_final    <= rcv_nxt + 32'(delta);
    window_left  <= base_diff - 32'(delta);
    window_after <= seq_lt(32'(delta), base_diff);
  end

  // ACK WINDOW
  logic [31:0] window_shifted;
  logic        full_sampled;
  logic [1:0]  result_port;

  always_comb begin
    result_port = current.port;
    if (is_segment)                result_port = request_port;
    if (is_install || is_neighbor) result_port = request_event.port;
  end

  always_ff @(posedge clk) begin
    window_shifted <= (window_after ? window_left : '0) >> current.window_shift;
    if (step[WRITE_STEP - 1]) full_sampled <= ack_full[result_port];
  end

  // RESULT
  logic        ack_make_now;
  logic        ack_urgent_now;
  logic        ack_make;
  logic        ack_urgent;
  logic        ack_send;
  logic [15:0] ack_window;
  verdict_t    result;
  logic        record;
  event_code_e record_code;
  context_t    next_context;

  assign ack_window = |window_shifted[31:16] ? 16'hFFFF : window_shifted[15:0];

  always_comb begin
    result      = '0;
    result.port = result_port;
    result.conn = 11'(request_conn);
    ack_make_now   = 1'b0;
    ack_urgent_now = 1'b0;
    record      = 1'b0;
    record_code = EVC_FAILED;

    // segment
    if (is_segment) begin
      case (path_final)
        PATH_NOT_TCP: begin
          result.action = ACT_EXCEPTION;
          result.reason = EXC_NOT_TCP;
          result.conn   = '0;
        end
        PATH_BAD: begin
          result.action = ACT_DROP;
          result.conn   = '0;
        end
        PATH_MISS: begin
          result.action = ACT_EXCEPTION;
          result.reason = lookup_hash_error ? EXC_HASH : EXC_UNKNOWN;
          result.conn   = '0;
        end
        PATH_ECC: begin
          result.action = ACT_EXCEPTION;
          result.reason = EXC_ECC;
        end
        PATH_FAILED: begin
          result.action = ACT_EXCEPTION;
          result.reason = EXC_FAILED;
        end
        PATH_CONTROL: begin
          result.action = ACT_EXCEPTION;
          result.reason = EXC_CONTROL;
        end
        PATH_NO_ACK: result.action = ACT_DROP;
        default: begin
          if (!acceptable) begin
            result.action      = ACT_DROP;
            result.peer_record = 1'b1;
            ack_make_now   = 1'b1;
            ack_urgent_now = 1'b1;
          end else if (!in_order && !beyond) begin
            result.action = ACT_HOST;
            result.fin    = fin_accept;
            ack_make_now   = fin_accept;
            ack_urgent_now = fin_accept;
          end else if (in_order) begin
            result.action       = ACT_HOST;
            result.fin          = fin_accept;
            result.trim_front   = trim_front;
            result.keep_length  = keep_length;
            result.drain_length = drain_length;
            ack_make_now        = 1'b1;
            ack_urgent_now      = took || fin_accept;
          end else begin
            result.peer_record = 1'b1;
            ack_make_now   = 1'b1;
            ack_urgent_now = 1'b1;
            if (!ring_overflow && !covered && (merged || inserted)) begin
              result.action      = ACT_RING;
              result.trim_front  = trim_front;
              result.keep_length = keep_length;
            end else begin
              result.action = ACT_DROP;
            end
          end
        end
      endcase
    end

    // events, sweep and reset walk
    if (is_event || is_sweep || is_walk) begin
      result.port         = '0;
      result.event_record = 1'b1;
      if (is_credit)
        ack_make_now = connection_live && request_event.window_update;
      if (is_sweep)
        ack_make_now = connection_live && (current.ack_owed || request_owed);
      if (is_walk) begin
        record      = request_walk == WALK_FAIL ? ecc_bad || current.valid
                    : request_walk == WALK_REMOVED && !ecc_bad && current.removing;
        record_code = request_walk == WALK_FAIL ? EVC_FAILED : EVC_REMOVED;
      end else if (ecc_bad) begin
        record      = uses_context;
        record_code = EVC_FAILED;
      end else if (is_install) begin
        record      = 1'b1;
        record_code = install_busy ? EVC_BUSY : install_full ? EVC_STASH_FULL : EVC_INSTALLED;
      end else if (is_remove) begin
        record      = 1'b1;
        record_code = current.valid ? EVC_REMOVED : EVC_BUSY;
      end
      result.event_code = record_code;
    end
  end

  // The ACK decision is registered a step before the ack_full sample is
  // applied, so the write-back and the request see one short path.
  always_ff @(posedge clk) begin
    ack_make   <= ack_make_now;
    ack_urgent <= ack_urgent_now;
  end

  assign ack_send = ack_make && (ack_urgent || !full_sampled);

  // NEXT STATE
  // Requests that leave the list alone get it back unchanged from the
  // interval unit, so the list needs no choice here. The kind of change is
  // registered early, so the context choice is short.
  logic mode_fail;
  logic walk_fails;

  assign walk_fails = is_walk && request_walk == WALK_FAIL && (ecc_bad || current.valid);
  logic mode_segment;
  logic mode_install;
  logic mode_remove;
  logic mode_credit;
  logic mode_release;
  logic mode_walk_fail;

  always_ff @(posedge clk) begin
    mode_clear   <= ecc_bad || install_ok || remove_ok || walk_fails;
    mode_fail    <= ecc_bad;
    mode_segment <= !ecc_bad && is_segment && path == PATH_CHECK;
    mode_install <= install_ok;
    mode_remove  <= remove_ok;
    mode_credit  <= is_credit && connection_live;
    mode_release <= !ecc_bad && is_release && current.removing && !current.valid;
    mode_walk_fail <= walk_fails;
  end

  always_comb begin
    next_context = current;
    if (ack_make) next_context.ack_owed = !ack_send;

    if (mode_walk_fail) begin
      next_context          = current;
      next_context.failed   = current.failed || mode_fail;
      next_context.valid    = 1'b0;
      next_context.removing = 1'b1;
    end else if (mode_fail) begin
      next_context          = current;
      next_context.failed   = 1'b1;
    end else if (mode_segment) begin
      next_context.rcv_nxt  = rcv_final;
      next_context.fin_seen = current.fin_seen || fin_accept;
    end else if (mode_install) begin
      next_context              = '0;
      next_context.valid        = 1'b1;
      next_context.rcv_nxt      = request_event.rcv_nxt;
      next_context.snd_nxt      = request_event.snd_nxt;
      next_context.window_edge  = request_event.window_edge;
      next_context.window_shift = request_event.window_shift;
      next_context.port         = request_event.port;
      next_context.neighbor     = request_event.neighbor;
      next_context.slot         = placed_slot;
      next_context.slot_stash   = place_kind == 2'd2;
    end else if (mode_remove) begin
      next_context.valid    = 1'b0;
      next_context.removing = 1'b1;
    end else if (mode_credit) begin
      next_context.window_edge = credit_edge;
      next_context.snd_nxt     = request_event.snd_nxt;
    end else if (mode_release) begin
      next_context.removing = 1'b0;
    end
  end

  // OUTPUT REGISTERS
  logic       failed_record;
  logic       read_held;           // EV_READ, held until the last row has left
  logic       ack_due;
  logic [1:0] ack_port;
  logic       ack_send_held;
  logic [1:0] ack_port_held;

  always_ff @(posedge clk)
    if (step[ACK_LOAD]) begin
      ack_send_held <= ack_send;
      ack_port_held <= result_port;
    end

  assign ack_due  = step[ACK_LOAD] ? ack_send : ack_send_held;
  assign ack_port = step[ACK_LOAD] ? result_port : ack_port_held;

  // A short reset can end inside the write pass, which then runs on, so the
  // reset drops the rest of a debug read.
  always_ff @(posedge clk)
    if (rst)          read_held <= 1'b0;
    else if (step[0]) read_held <= is_read;

  always_ff @(posedge clk)
    if (rst) begin
      verdict_valid <= 1'b0;
      ack_valid     <= '0;
      trace_valid   <= 1'b0;
      failed_record <= 1'b0;
    end else begin
      verdict_valid <= 1'b0;
      ack_valid     <= '0;
      trace_valid   <= 1'b0;
      failed_record <= 1'b0;

      if (step[ACK_STEP - 1]) ack_valid <= ack_due ? GROUP_PORTS'(1) << ack_port : '0;

      if (step[WRITE_STEP]) begin
        verdict_valid <= is_segment || record;
        verdict       <= result;
        trace_valid   <= 1'b1;
        failed_record <= is_segment && ecc_bad;
      end

      // The event record of a double-bit error follows the segment verdict.
      if (failed_record) begin
        verdict_valid            <= 1'b1;
        verdict                  <= '0;
        verdict.event_record     <= 1'b1;
        verdict.event_code       <= EVC_FAILED;
        verdict.conn             <= 11'(request_conn);
      end
    end

  always_ff @(posedge clk)
    if (step[WRITE_STEP]) begin
      trace_kind     <= request_kind;
      trace_port     <= result_port;
      trace_conn     <= (is_segment && path_final inside {PATH_NOT_TCP, PATH_BAD, PATH_MISS}) ? '0
                                                                                            : 11'(request_conn);
      trace_ack_full <= full_sampled;
      trace_owed     <= is_sweep && request_owed;
    end

  // DEBUG READ
  // The rows leave as the write pass reads them, and the context, steady
  // through the update, goes with row 0.
  assign read_row_valid = |write_step && read_held && !rst;
  assign read_row_index = row_old_index;
  assign read_row       = row_old_data;
  assign read_context   = current;
  assign read_valid     = read_row_valid && row_old_index == LIST_ROW_W'(ROWS - 1);

  // WRITE-BACK
  // The context register takes this request's result a step after the
  // decisions and holds it for a slot, past the next request's forwarding
  // choice.
  assign writeback_valid = uses_context;
  assign writeback_conn  = request_conn;

  always_ff @(posedge clk)
    if (pass_step[1]) writeback_context <= next_context;

  // ACK REQUEST
  // The head fields settle by ACK_LOAD and are held from there. The SACK
  // blocks come straight from the write pass, which leaves unused blocks at
  // zero.
  ack_request_t ack_head;

  always_ff @(posedge clk)
    if (step[ACK_LOAD]) begin
      ack_head.port   <= result_port;
      ack_head.conn   <= 11'(request_conn);
      ack_head.urgent <= ack_urgent;
      if (is_segment) begin
        ack_head.peer_mac   <= request_summary.src_mac;
        ack_head.vlan       <= request_summary.vlan;
        ack_head.vlan_tci   <= request_summary.vlan_tci;
        ack_head.local_ip   <= request_summary.dst_ip;
        ack_head.peer_ip    <= request_summary.src_ip;
        ack_head.local_port <= request_summary.dst_port;
        ack_head.peer_port  <= request_summary.src_port;
      end else begin
        {ack_head.peer_mac, ack_head.vlan, ack_head.vlan_tci} <= neighbor_entry;
        ack_head.peer_ip    <= tuple_read_data[95:64];
        ack_head.local_ip   <= tuple_read_data[63:32];
        ack_head.peer_port  <= tuple_read_data[31:16];
        ack_head.local_port <= tuple_read_data[15:0];
      end
      ack_head.seq    <= is_credit ? request_event.snd_nxt : current.snd_nxt;
      ack_head.ack    <= rcv_final;
      ack_head.window <= ack_window;
      ack_head.blocks <= blocks;
      ack_head.sack   <= '0;
    end

  always_comb begin
    ack_request      = ack_head;
    ack_request.sack = sack;
  end

endmodule

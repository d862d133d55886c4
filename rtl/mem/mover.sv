// Payload mover of one group: verdicts in, host records, ring writes and drains out.
module mover
  import toe_pkg::*;
  import mem_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   base_rst,           // power-on reset, asynchronous

  input  logic                   verdict_valid,
  input  verdict_t               verdict,
  output logic                   verdict_almost_full,

  output logic [GROUP_PORTS-1:0] fifo_read_enable,
  output logic [FIFO_AW-1:0]     fifo_read_address [GROUP_PORTS],
  input  logic [71:0]            fifo_read_data [GROUP_PORTS],
  output logic [FIFO_AW:0]       release_pointer [GROUP_PORTS],
  input  logic [GROUP_PORTS-1:0] summary_request,    // a port's summary reader waits for words

  output logic                   record_valid,
  input  logic                   record_ready,
  output logic [STREAM_W-1:0]    record_word,

  output logic                   write_valid,
  input  logic                   write_ready,
  output logic [STREAM_W-1:0]    write_word,

  output logic                   drain_valid,
  input  logic                   drain_ready,
  output drain_t                 drain,
  input  logic                   drain_idle,         // every drain of this group delivered

  output logic                   release_valid,
  input  logic                   release_ready,
  output logic [10:0]            release_conn
);

  localparam int VQ_AW       = 9;
  localparam int VQ_DEPTH    = 1 << VQ_AW;
  localparam int VQ_EVENTS   = 192;               // level that holds off new events
  localparam int OUT_LOG2    = 3;
  localparam int OUT_DEPTH   = 1 << OUT_LOG2;
  localparam int RING_WORD_W = RING_W - 3;        // 64-bit words of a ring
  localparam int COUNT_W     = 9;                 // words of a move, 257 at most

  // RESETS
  // The verdict queue, the committed verdict and the release pointers survive
  // an eng_clk reset, so verdicted frames are still moved afterwards. Only the
  // power-on reset clears them. The queue reset is the unit reset while the
  // power-on reset is seen, so it leaves reset on the same edge as the unit.
  logic power_on_sync, power_on_seen;
  logic queue_rst;

  reset_sync queue_reset_sync (.clk, .arst(base_rst), .rst(power_on_sync));

  always_ff @(posedge clk)
    if (power_on_sync) power_on_seen <= 1'b1;
    else if (!rst)     power_on_seen <= 1'b0;

  assign queue_rst = rst && (power_on_sync || power_on_seen);

  // VERDICT QUEUE
  logic [VQ_AW:0]  vq_write;                      // queue_rst
  logic [VQ_AW:0]  vq_done;                       // committed, queue_rst
  logic [VQ_AW:0]  vq_next;                       // next to process
  logic            vq_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]     vq_word;
  verdict_t        current;                       // registered behind the block RAM
  /* verilator lint_on UNUSEDSIGNAL */

  mem_ram #(.OUTPUT_REGISTER(1'b0)) verdict_ram (
    .write_clk(clk), .write_enable(verdict_valid),
    .write_address(vq_write[VQ_AW-1:0]), .write_data(72'(verdict)),
    .read_clk(clk), .read_enable(vq_read),
    .read_address(vq_next[VQ_AW-1:0]), .read_data(vq_word)
  );


  always_ff @(posedge clk) begin
    if (queue_rst) begin
      vq_write            <= '0;
      verdict_almost_full <= 1'b1;
    end else begin
      if (verdict_valid) vq_write <= vq_write + 1'b1;
      verdict_almost_full <= (vq_write - vq_done) >= (VQ_AW + 1)'(VQ_EVENTS);
    end
  end

  // OUTPUT PIPELINE
  // S1 drives the port FIFO read, the data returns in the following cycle
  // (T1), S2 holds it and S3 aligns it into the output FIFO. Words that do not
  // come from a port FIFO carry their value along in data.
  typedef struct packed {
    logic       produce;         // an output word results
    logic       closes;          // last word of its verdict, which commits once it is taken
    logic       owes;            // a drain or release still follows the word
    logic       read;            // port FIFO read
    logic       summary;         // summary word, captured at T1
    logic [1:0] summary_index;   // 0 word 2, 1 word 3, 2 word 4
    logic       to_ring;
    logic       first;
    logic       last;
    logic [3:0] keep_bytes;      // nonzero on the last record word: bytes kept
    logic [2:0] shift;
    logic [1:0] port;
  } op_t;

  logic        s1_valid, t1_valid, s2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         s1_op, t1_op, s2_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] s1_data, t1_data, s2_data;
  logic [FIFO_AW-1:0] s1_address;

  logic        issue;                             // FSM loads S1
  op_t         issue_op;
  logic [63:0] issue_data;
  logic [FIFO_AW-1:0] issue_address;

  logic [63:0] port_data;
  logic [63:0] held;
  logic [63:0] aligned;
  logic [63:0] kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid         <= 1'b0;
      t1_valid         <= 1'b0;
      s2_valid         <= 1'b0;
      fifo_read_enable <= '0;
    end else begin
      s1_valid         <= issue;
      t1_valid         <= s1_valid;
      s2_valid         <= t1_valid;
      fifo_read_enable <= '0;
      if (issue && issue_op.read) fifo_read_enable[issue_op.port] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    s1_op      <= issue_op;
    s1_data    <= issue_data;
    s1_address <= issue_address;
    t1_op      <= s1_op;
    t1_data    <= s1_data;
    s2_op      <= t1_op;
    s2_data    <= t1_op.read ? port_data : t1_data;
    if (s2_valid && s2_op.read && !s2_op.summary) held <= s2_data;
  end

  for (genvar p = 0; p < GROUP_PORTS; p++) begin : g_address
    assign fifo_read_address[p] = s1_address;
  end

  assign port_data = fifo_read_data[t1_op.port][63:0];

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] pair;
    /* verilator lint_on UNUSEDSIGNAL */
    pair    = {s2_data, held} >> {s2_op.shift, 3'b000};
    aligned = s2_op.read ? pair[63:0] : s2_data;
    kept    = aligned;
    for (int lane = 0; lane < 8; lane++)
      if (s2_op.keep_bytes != 4'd0 && 4'(lane) >= s2_op.keep_bytes) kept[8*lane +: 8] = 8'h00;
  end

  // OUTPUT FIFO
  // Issue is limited by pending, the words in flight and in the FIFO, so the
  // FIFO never refuses a word.
  logic                  out_valid, out_ready, out_room;
  // out_word: [68] owes, [67] closes, [66] ring write, [65] last, [64] first
  logic [68:0]           out_word;
  logic [OUT_LOG2+1:0]   pending;
  logic [OUT_LOG2+1:0]   pending_next;
  logic                  out_accept;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(.WIDTH(69), .DEPTH_LOG2(OUT_LOG2)) output_fifo (
    .clk, .rst(rst),
    .wr_valid(s2_valid && s2_op.produce),
    .wr_ready(out_room),
    .wr_data({s2_op.owes, s2_op.closes, s2_op.to_ring, s2_op.last, s2_op.first, kept}),
    .rd_valid(out_valid),
    .rd_ready(out_ready),
    .rd_data(out_word),
    .level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_ready    = out_word[66] ? write_ready : record_ready;
  assign out_accept   = out_valid && out_ready;
  assign record_valid = out_valid && !out_word[66];
  assign write_valid  = out_valid && out_word[66];
  assign record_word  = {6'b0, out_word[65:0]};
  assign write_word   = {6'b0, out_word[65:0]};

  assign pending_next = pending + (OUT_LOG2 + 2)'(issue && issue_op.produce)
                                - (OUT_LOG2 + 2)'(out_accept);

  always_ff @(posedge clk)
    if (rst) pending <= '0;
    else     pending <= pending_next;

  logic credit;
  assign credit = pending < (OUT_LOG2 + 2)'(OUT_DEPTH);

  // SUMMARY WORDS
  logic [63:0] summary_words [3];                 // words 2, 3 and 4 of the frame record
  /* verilator lint_off UNUSEDSIGNAL */
  summary_t    summary;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (t1_valid && t1_op.summary) summary_words[t1_op.summary_index] <= port_data;

  assign summary = summary_t'({summary_words[2], summary_words[1], summary_words[0], 128'd0});

  // SEQUENCER
  typedef enum logic [3:0] {
    FETCH,
    LOAD,
    DECODE,
    SUMMARY_SEQ,
    SUMMARY_ACK,
    SUMMARY_WAIT,
    PLAN,
    HEADER0,
    HEADER1,
    STREAM,
    WAIT_OUTPUT,
    DRAIN_OUT,
    WAIT_DRAINS,
    RELEASE_OUT
  } state_e;

  state_e state;

  logic [FIFO_AW:0]  frame_done [GROUP_PORTS];     // committed, queue_rst
  logic [FIFO_AW:0]  frame_next [GROUP_PORTS];     // start of the next frame to process
  logic              record_done;                  // queue_rst: record out, drain or release owed

  // plan of the current verdict
  logic                   plan_ring;
  logic                   plan_stream;             // payload words still to move
  logic                   plan_drain;
  logic                   plan_skip;
  logic [2:0]             plan_shift;
  logic [2:0]             plan_first_lane;
  logic [2:0]             plan_last_lanes;         // lanes used in the last word, 0 for 8
  logic [FIFO_AW:0]       plan_frame_after;
  logic [31:0]            plan_seq;                // sequence number of the first kept byte
  logic [10:0]            plan_length;

  // stream progress
  logic [FIFO_AW-1:0]     stream_address;
  logic [COUNT_W-1:0]     reads_left;
  logic [COUNT_W-1:0]     outputs_left;            // output words still to produce
  logic                   first_output;            // no output word produced yet
  logic                   first_read;
  logic [5:0]             entry_left;
  logic [RING_WORD_W-1:0] ring_word;

  logic                   complete;                // verdict finished this cycle
  logic [FIFO_AW:0]       frame_after_plan;
  logic                   is_removal;
  logic [FIFO_AW:0]       frame_base;

  assign is_removal = current.event_record && current.event_code == EVC_REMOVED;
  assign frame_base = frame_next[current.port];

  // plan arithmetic
  logic [11:0]        source_offset;
  logic [10:0]        move_length;
  logic [31:0]        kept_seq;
  logic [31:0]        fin_seq;                    // a FIN past payload received before
  logic [2:0]         target_lane;
  logic               moves_ring;
  logic [COUNT_W-1:0] output_words;
  logic [9:0]         frame_words;
  logic [FIFO_AW:0]   frame_end;
  logic               want_record;
  logic               want_stream;
  logic               want_drain;

  always_comb begin
    moves_ring    = current.action == ACT_RING;
    kept_seq      = summary.seq + 32'(current.trim_front);
    fin_seq       = summary.seq + 32'(summary.payload_length);
    if (current.action == ACT_EXCEPTION) begin
      source_offset = '0;
      move_length   = summary.frame_length;
    end else begin
      source_offset = 12'(summary.payload_offset) + 12'(current.trim_front);
      move_length   = current.keep_length;
    end
    target_lane  = moves_ring ? kept_seq[2:0] : 3'd0;
    output_words = COUNT_W'((12'(target_lane) + 12'(move_length) + 12'd7) >> 3);
    frame_words  = 10'((summary.frame_length + 11'd7) >> 3);
    frame_end    = frame_base + (FIFO_AW + 1)'(SUMMARY_WORDS) + (FIFO_AW + 1)'(frame_words);
    want_record  = current.action != ACT_DROP || current.peer_record;
    want_stream  = current.action != ACT_DROP && move_length != 11'd0;
    want_drain   = current.action == ACT_HOST && current.keep_length != 11'd0 &&
                   current.drain_length != 16'd0;
  end

  // stream step
  logic               produces;
  logic               needs_header;
  logic [5:0]         block_left;
  logic [5:0]         entry_words;
  logic               final_output;
  ring_write_t        entry_header;

  always_comb begin
    produces     = !(plan_skip && first_read);
    needs_header = plan_ring && entry_left == 6'd0 && produces;
    block_left   = 6'(WRITE_WORDS_MAX) - 6'(ring_word[4:0]);
    entry_words  = outputs_left < COUNT_W'(block_left) ? 6'(outputs_left) : block_left;
    final_output = outputs_left == COUNT_W'(1);

    entry_header              = '0;
    entry_header.address      = ring_word_address(1'(GROUP), current.conn,
                                                  32'({ring_word, 3'b000}));
    entry_header.words        = entry_words;
    entry_header.first_enable = first_output ? 8'hFF << plan_first_lane : 8'hFF;
    entry_header.last_enable  = 8'hFF;
    if (COUNT_W'(entry_words) == outputs_left && plan_last_lanes != 3'd0)
      entry_header.last_enable = ~(8'hFF << plan_last_lanes);
  end

  // record headers
  record_header_t header;

  always_comb begin
    header = '0;
    header.cid = {1'(GROUP), current.conn};
    if (current.event_record) begin
      header.kind = REC_EVENT;
      header.info = 16'(current.event_code);
    end else if (current.action == ACT_EXCEPTION) begin
      header.kind   = REC_EXCEPTION;
      header.port   = {1'(GROUP), current.port};
      header.length = summary.frame_length;
      header.info   = 16'(current.reason);
    end else begin
      header.kind        = plan_stream ? REC_DATA : REC_PEER;
      header.port        = {1'(GROUP), current.port};
      header.fin         = current.fin;
      header.length      = plan_length;
      header.seq         = plan_seq;
      header.peer_ack    = summary.ack;
      header.peer_window = summary.window;
      header.info        = plan_stream ? current.drain_length : 16'd0;
    end
  end

  // The ports are far away, so their requests are registered here first.
  // While the request of the port being read is seen, no read of that port
  // is issued, which leaves the port's store to its summary reader two
  // cycles after the request.
  logic [GROUP_PORTS-1:0] summary_waiting;
  logic                   read_hold;

  always_ff @(posedge clk)
    summary_waiting <= summary_request;

  assign read_hold = summary_waiting[current.port];

  // issue
  always_comb begin
    issue         = 1'b0;
    issue_op      = '0;
    issue_data    = '0;
    issue_address = '0;
    issue_op.port = current.port;

    case (state)
      DECODE, SUMMARY_SEQ, SUMMARY_ACK: begin
        if (!(state == DECODE && current.event_record)) begin
          issue                  = !read_hold;
          issue_op.read          = 1'b1;
          issue_op.summary       = 1'b1;
          issue_op.summary_index = state == DECODE ? 2'd2 : state == SUMMARY_SEQ ? 2'd0 : 2'd1;
          issue_address          = frame_base[FIFO_AW-1:0] +
                                   (state == DECODE ? 9'd4 : state == SUMMARY_SEQ ? 9'd2 : 9'd3);
        end
      end
      HEADER0, HEADER1: begin
        issue            = credit;
        issue_op.produce = 1'b1;
        issue_op.first   = state == HEADER0;
        issue_op.last    = state == HEADER1 && !plan_stream;
        issue_op.closes  = state == HEADER1 && !plan_stream;
        issue_op.owes    = state == HEADER1 && is_removal;
        issue_data       = state == HEADER0 ? header[63:0] : header[127:64];
      end
      STREAM: begin
        issue = needs_header ? credit : !read_hold && (credit || !produces);
        if (needs_header) begin
          issue_op.produce = 1'b1;
          issue_op.to_ring = 1'b1;
          issue_op.first   = 1'b1;
          issue_data       = entry_header;
        end else begin
          issue_op.read    = 1'b1;
          issue_op.produce = produces;
          issue_op.to_ring = plan_ring;
          issue_op.shift   = plan_shift;
          issue_address    = stream_address;
          issue_op.closes = reads_left == COUNT_W'(1) && !plan_ring;
          issue_op.owes   = reads_left == COUNT_W'(1) && plan_drain;
          if (plan_ring) begin
            issue_op.last = entry_left == 6'd1;
          end else begin
            issue_op.last = final_output;
            if (final_output && plan_last_lanes != 3'd0) issue_op.keep_bytes = 4'(plan_last_lanes);
          end
        end
      end
      default: ;
    endcase
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= FETCH;
      vq_next <= vq_done;
      for (int p = 0; p < GROUP_PORTS; p++) frame_next[p] <= frame_done[p];
    end else begin
      case (state)
        FETCH:
          if (vq_next != vq_write) state <= LOAD;

        LOAD: state <= DECODE;

        DECODE:
          if (!current.event_record)  state <= read_hold ? DECODE : SUMMARY_SEQ;
          else if (!is_removal)       state <= HEADER0;
          else if (record_done)       state <= RELEASE_OUT;
          else                        state <= WAIT_DRAINS;

        SUMMARY_SEQ:  if (!read_hold) state <= SUMMARY_ACK;
        SUMMARY_ACK:  if (!read_hold) state <= SUMMARY_WAIT;
        SUMMARY_WAIT: state <= PLAN;

        // A ring write goes ahead of its REC_PEER.
        PLAN:
          if (record_done)                  state <= WAIT_OUTPUT;
          else if (moves_ring && want_stream) state <= STREAM;
          else if (want_record)             state <= HEADER0;
          else if (want_stream)             state <= STREAM;
          else                              state <= FETCH;

        HEADER0:
          if (credit) state <= HEADER1;

        HEADER1:
          if (credit) begin
            if (plan_stream)     state <= STREAM;
            else if (is_removal) state <= WAIT_OUTPUT;
            else                 state <= FETCH;
          end

        STREAM:
          if (issue && !needs_header && reads_left == COUNT_W'(1))
            state <= plan_drain ? WAIT_OUTPUT : plan_ring ? HEADER0 : FETCH;

        WAIT_OUTPUT:
          if (pending == '0) state <= is_removal ? RELEASE_OUT : DRAIN_OUT;

        DRAIN_OUT:
          if (drain_ready) state <= FETCH;

        WAIT_DRAINS:
          if (drain_idle) state <= HEADER0;

        RELEASE_OUT:
          if (release_ready) state <= FETCH;

        default: state <= FETCH;
      endcase

      if (complete) begin
        vq_next <= vq_next + 1'b1;
        if (!current.event_record) frame_next[current.port] <= frame_after_plan;
      end
    end
  end

  assign vq_read = state == FETCH && vq_next != vq_write;

  always_ff @(posedge clk)
    if (state == LOAD) current <= verdict_t'(vq_word[63:0]);

  always_comb begin
    complete = 1'b0;
    case (state)
      PLAN:        complete = !record_done && !want_record && !want_stream;
      HEADER1:     complete = credit && !plan_stream && !is_removal;
      STREAM:      complete = issue && !needs_header && reads_left == COUNT_W'(1) &&
                             !plan_drain && !plan_ring;
      DRAIN_OUT:   complete = drain_ready;
      RELEASE_OUT: complete = release_ready;
      default: ;
    endcase
  end

  // plan
  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      plan_ring        <= moves_ring;
      plan_stream      <= want_stream;
      plan_drain       <= want_drain;
      plan_skip        <= source_offset[2:0] >= target_lane;
      plan_shift       <= source_offset[2:0] - target_lane;
      plan_first_lane  <= target_lane;
      plan_last_lanes  <= target_lane + move_length[2:0];
      plan_frame_after <= frame_end;
      if (current.keep_length != 11'd0 && !moves_ring) plan_seq <= kept_seq;
      else if (current.fin)                            plan_seq <= fin_seq;
      else                                             plan_seq <= summary.seq;
      plan_length      <= moves_ring ? 11'd0 : current.keep_length;

      stream_address   <= frame_base[FIFO_AW-1:0] + FIFO_AW'(SUMMARY_WORDS) +
                          FIFO_AW'(source_offset[11:3]);
      // output_words, plus one read when the first one is skipped
      reads_left       <= COUNT_W'((12'(target_lane) + 12'(move_length) +
                                   {8'd0, source_offset[2:0] >= target_lane, 3'd7}) >> 3);
      outputs_left     <= output_words;
      first_output     <= 1'b1;
      first_read       <= 1'b1;
      entry_left       <= '0;
      ring_word        <= kept_seq[RING_W-1:3];

      drain.write_stamp <= '0;
      drain.length      <= current.drain_length;
      drain.seq         <= kept_seq + 32'(current.keep_length);
      drain.cid         <= {1'(GROUP), current.conn};
    end else if (state == DECODE) begin
      plan_stream <= 1'b0;
    end else if (state == STREAM && issue) begin
      if (needs_header) begin
        entry_left <= entry_words;
      end else begin
        stream_address <= stream_address + 1'b1;
        reads_left     <= reads_left - 1'b1;
        if (reads_left == COUNT_W'(1) && plan_ring) plan_stream <= 1'b0;
        first_read     <= 1'b0;
        if (produces) begin
          outputs_left <= outputs_left - 1'b1;
          first_output <= 1'b0;
          ring_word    <= ring_word + 1'b1;
          entry_left   <= entry_left - 1'b1;
        end
      end
    end
  end

  // DRAIN AND RELEASE
  assign drain_valid   = !rst && state == DRAIN_OUT;
  assign release_valid = !rst && state == RELEASE_OUT;
  assign release_conn  = current.conn;

  // COMMIT
  // A verdict is committed when the last word it produced is taken, so an
  // eng_clk reset restarts at the first verdict with output still owed and
  // no record is sent twice. The pointers to commit wait in a FIFO beside the
  // words. A verdict without words is committed once nothing is in flight.
  // When the last record word of a verdict that still owes a drain or a
  // release is taken, everything before the verdict is committed and
  // record_done is set in the same cycle, so the restart sends only what is
  // missing.
  logic [VQ_AW:0]   vq_after;
  logic [FIFO_AW:0] frame_after [GROUP_PORTS];
  logic             closing;                      // a verdict with words completes
  logic             closed;                       // its last word is taken
  logic             close_room, close_valid;
  logic [VQ_AW+GROUP_PORTS*(FIFO_AW+1):0] close_entry;
  logic             idle_commit;

  assign frame_after_plan = state == PLAN ? frame_end : plan_frame_after;

  always_comb begin
    vq_after = complete ? vq_next + 1'b1 : vq_next;
    for (int p = 0; p < GROUP_PORTS; p++)
      frame_after[p] = complete && !current.event_record && current.port == 2'(p)
                     ? frame_after_plan : frame_next[p];
  end

  assign closing = issue && issue_op.closes;
  assign closed  = out_accept && out_word[67];

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(.WIDTH(VQ_AW + 1 + GROUP_PORTS * (FIFO_AW + 1)), .DEPTH_LOG2(OUT_LOG2)) close_fifo (
    .clk, .rst(rst),
    .wr_valid(closing), .wr_ready(close_room),
    .wr_data({vq_after, frame_after[3], frame_after[2], frame_after[1], frame_after[0]}),
    .rd_valid(close_valid), .rd_ready(closed), .rd_data(close_entry),
    .level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The FIFO is empty whenever pending is zero, so the two commits never meet.
  assign idle_commit = pending == '0 && state != HEADER0 && state != HEADER1 && state != STREAM;

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      vq_done     <= '0;
      record_done <= 1'b0;
      for (int p = 0; p < GROUP_PORTS; p++) frame_done[p] <= '0;
    end else if (!rst) begin
      if (closed) begin
        {vq_done, frame_done[3], frame_done[2], frame_done[1], frame_done[0]} <= close_entry;
      end else if (idle_commit) begin
        vq_done <= vq_after;
        for (int p = 0; p < GROUP_PORTS; p++) frame_done[p] <= frame_after[p];
      end
      if (closed && out_word[68]) record_done <= 1'b1;
      else if (complete)          record_done <= 1'b0;
    end
  end

  for (genvar p = 0; p < GROUP_PORTS; p++) begin : g_release
    assign release_pointer[p] = frame_done[p];
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk) begin
    if (!queue_rst && verdict_valid && (vq_write - vq_done) == (VQ_AW + 1)'(VQ_DEPTH))
      $error("mover %0d: verdict queue overflow", GROUP);
    if (!rst && s2_valid && s2_op.produce && !out_room && !out_accept)
      $error("mover %0d: output FIFO overflow", GROUP);
    if (!rst && closing && !close_room)
      $error("mover %0d: commit FIFO overflow", GROUP);
    if (!rst && closed && !close_valid)
      $error("mover %0d: closing word without its commit entry", GROUP);
  end
`endif

endmodule

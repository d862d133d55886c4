// Record intake from the movers and the drain path, with the delivered-pointer tracker.
module link_intake
  import toe_pkg::*;
#(
  parameter int SLOTS = 8                        // tracker entries per group
) (
  input  logic                eng_clk,
  input  logic                eng_rst,
  input  logic                link_rst_eng,     // link state reset, eng_clk side
  input  logic [1:0]          record_valid,
  output logic [1:0]          record_ready,
  input  logic [STREAM_W-1:0] record_word [2],

  input  logic                host_clk,
  input  logic                host_rst,
  input  logic                link_rst,         // link state reset, host_clk side
  input  logic                drain_record_valid,
  output logic                drain_record_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STREAM_W-1:0] drain_record_word, // bits 71:66 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  // to the framer: [63:0] data, [64] first, [65] last, [66] abort
  output logic                out_valid,
  input  logic                out_ready,
  output logic [66:0]         out_word
);

  localparam int SOURCES = 3;                    // mover 0, mover 1, drain path
  localparam int DRAIN   = 2;
  localparam int ENTRIES = 2 * SLOTS;
  localparam int SLOT_W  = $clog2(SLOTS);

  function automatic logic [SLOT_W-1:0] slot_of(input logic [SLOTS-1:0] onehot);
    slot_of = '0;
    for (int k = 0; k < SLOTS; k++)
      if (onehot[k]) slot_of = slot_of | SLOT_W'(k);
  endfunction

  // What the tracker needs of a mover record, sent across beside the record
  // once its last word is in the crossing.
  typedef struct packed {
    logic        aborted;                        // closed by an eng_clk reset
    logic        data;                           // REC_DATA
    logic        drain;                          // REC_DATA that queued a drain
    logic [10:0] index;
    logic [31:0] data_end;                       // seq + length
    logic [8:0]  words;                          // record length in words
  } summary_t;

  // TRACKER STATE
  // One partition a group, eight entries each. The flags beside the entries
  // are registered from the entries' next state, so they are current in
  // every cycle.
  logic [ENTRIES-1:0] entry_valid;
  logic [10:0]        entry_index [ENTRIES];
  logic [5:0]         entry_outstanding [ENTRIES];
  logic [ENTRIES-1:0] entry_full;                // 63 drains outstanding
  logic [ENTRIES-1:0] entry_last;                // one drain outstanding
  logic [SLOTS-1:0]   free_onehot [2];           // lowest free entry of a group
  logic [1:0]         free_any;

  // The direct end of each entry is read only by the pointer pipeline, so it
  // is kept in distributed RAM.
  logic [31:0] direct_end_ram [ENTRIES];

  // ENTRY OPERATION
  // The chosen record's change, registered in the cycle after the choice and
  // applied at the end of the next.
  logic [ENTRIES-1:0]       op_entry;            // entry of the record, one-hot
  logic                     op_create, op_increment, op_decrement, op_clear;
  logic                     op_structural;       // any of the four
  logic                     op_group;
  logic                     op_end_write;
  logic                     op_pointer;          // last burst of a drain
  logic                     op_last;             // its entry had one drain left
  logic [SLOT_W:0]          op_slot;             // op_entry encoded
  logic [11:0]              op_cid;
  logic [31:0]              op_end;

  // CHOICE SIGNALS
  logic [SOURCES-1:0] ready;                     // head record may be chosen now
  logic [SOURCES-1:0] go;
  logic               choose;

  // Offers: the change each source's head record makes if it is chosen.
  logic [ENTRIES-1:0] offer_entry [SOURCES];
  logic [ENTRIES-1:0] offer_creates, offer_clears;   // entry the head record creates or clears
  logic [31:0]        offer_end [SOURCES];
  logic [10:0]        offer_index [2];
  logic [8:0]         offer_words [2];
  logic [1:0]         offer_create, offer_increment, offer_end_write, offer_delivered;
  logic               offer_decrement, offer_clear, offer_pointer, offer_last;

  // EMISSION SIGNALS
  // A drain burst that its REC_DELIVERED follows has a select of its own,
  // which keeps the pointer's due flag out of the record end.
  localparam int WORD_MOVER0 = 0, WORD_MOVER1 = 1, WORD_DRAIN = 2, WORD_DRAIN_DUE = 3, WORD_DELIVERED0 = 4,
                 WORD_DELIVERED1 = 5;

  logic [5:0] word_select;                       // one-hot word being offered, zero when idle
  logic       stage_ready;
  logic       record_end;                        // the last word of a record, or none, is offered now
  logic       ending;                            // the same for movers and REC_DELIVERED, or none
  logic       slot_free;                         // the next record may start in the next cycle

  // MOVER SIDE
  // A record cut off by an eng_clk reset is closed with an abort word, so the
  // framer never holds a half record. The crossings are reset only with the
  // link state. The abort word carries whatever data the mover presents, and
  // the framer clears it.
  logic [1:0]  fifo_in_valid, fifo_in_ready;
  logic [66:0] fifo_in_word [2];
  logic [1:0]  fifo_out_valid, fifo_out_ready;
  logic [66:0] fifo_out_word [2];

  for (genvar m = 0; m < 2; m++) begin : mover
    logic open_record;
    logic second_word;
    logic closing;
    logic push, end_push;

    // Words outside a record are taken and dropped.
    assign record_ready[m]  = !eng_rst && !closing && fifo_in_ready[m];
    assign fifo_in_valid[m] = closing || (record_valid[m] && !eng_rst && (open_record || record_word[m][64]));
    assign fifo_in_word[m]  = {closing, closing || record_word[m][65], !closing && record_word[m][64],
                               record_word[m][63:0]};
    assign push             = fifo_in_valid[m] && fifo_in_ready[m];
    assign end_push         = push && fifo_in_word[m][65];

    always_ff @(posedge eng_clk) begin
      if (link_rst_eng) begin
        open_record <= 1'b0;
        second_word <= 1'b0;
        closing     <= 1'b0;
      end else if (closing) begin
        if (push) begin
          closing     <= 1'b0;
          open_record <= 1'b0;
          second_word <= 1'b0;
        end
      end else if (eng_rst) begin
        closing <= open_record;
      end else if (push) begin
        open_record <= !record_word[m][65];
        second_word <= record_word[m][64] && !record_word[m][65];
      end
    end

    // Each crossing holds more than two whole records, so one mover keeps
    // writing while the other's record streams.
    link_record_fifo crossing (
      .wr_clk(eng_clk), .wr_rst(link_rst_eng),
      .wr_valid(fifo_in_valid[m]), .wr_ready(fifo_in_ready[m]), .wr_data(fifo_in_word[m]),
      .rd_clk(host_clk), .rd_rst(link_rst),
      .rd_valid(fifo_out_valid[m]), .rd_ready(fifo_out_ready[m]), .rd_data(fifo_out_word[m])
    );

    // SUMMARY CAPTURE
    summary_t   captured;
    logic [8:0] word_count;

    always_ff @(posedge eng_clk)
      if (push) begin
        word_count       <= !closing && record_word[m][64] ? 9'd1 : word_count + 1'b1;
        captured.words   <= !closing && record_word[m][64] ? 9'd1 : word_count + 1'b1;
        captured.aborted <= closing;
        if (!closing && record_word[m][64]) begin
          captured.data     <= record_word[m][3:0] == REC_DATA;
          captured.drain    <= 1'b0;
          captured.index    <= record_word[m][18:8];
          captured.data_end <= record_word[m][63:32] + 32'(record_word[m][30:20]);
        end else if (!closing && second_word) begin
          captured.drain <= record_word[m][63:48] != 16'd0;
        end
      end

    // SUMMARY CROSSING
    // A summary is written into block RAM in the cycle after its record's
    // last word, and its write pointer is published through the same
    // gray-code stages as the crossing's. Every record is two words or more,
    // so the crossing's 512 words fill before the 512 summaries do, and the
    // summaries need no flow control of their own. At host_clk a summary
    // then needs at least six more cycles before its record's first word is
    // wanted, and by then the last word has reached the crossing's output, so
    // a chosen record streams without a gap.
    logic [9:0]  summary_written, written_gray, summary_available;
    logic        summary_write;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] summary_data;                   // 17 bits unused
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0]  summary_read, summary_read_next;
    logic        waiting;                        // a summary beyond summary_read, a cycle old
    logic        fetch, fetched, arriving;

    always_ff @(posedge eng_clk) begin
      if (link_rst_eng) begin
        summary_write   <= 1'b0;
        summary_written <= '0;
      end else begin
        summary_write <= end_push;
        if (summary_write) summary_written <= summary_written + 1'b1;
      end
    end

    mem_ram summary_store (
      .write_clk(eng_clk), .write_enable(summary_write),
      .write_address(summary_written[8:0]), .write_data(72'(captured)),
      .read_clk(host_clk), .read_enable(fetch),
      .read_address(summary_read[8:0]), .read_data(summary_data)
    );

    gray_pointer #(.WIDTH(10)) written_code (
      .clk(eng_clk), .rst(link_rst_eng), .target(summary_written), .gray(written_gray));

    gray_sync #(.WIDTH(10)) written_sync (
      .clk(host_clk), .rst(link_rst), .gray(written_gray), .binary(summary_available));

    // HEAD QUEUE
    // Two summaries wait with their lookups, so the second is settled when
    // the first is chosen and the mover can send records back to back. The
    // two places count the summaries still in the RAM's read pipeline.
    summary_t         queued [2];
    logic [SLOTS-1:0] match [2];
    logic [1:0]       matched;                   // lookup done since the summary arrived
    logic             head, tail;
    logic [1:0]       count;

    assign fetch = waiting && 3'(count) + 3'(fetched) + 3'(arriving) < 3'd2;

    always_ff @(posedge host_clk)
      if (arriving) queued[tail] <= summary_data[$bits(summary_t)-1:0];

    always_ff @(posedge host_clk) begin
      if (link_rst) begin
        summary_read      <= '0;
        summary_read_next <= 10'd1;
        waiting           <= 1'b0;
        fetched           <= 1'b0;
        arriving          <= 1'b0;
        head              <= 1'b0;
        tail              <= 1'b0;
        count             <= '0;
        matched           <= '0;
      end else begin
        if (fetch) begin
          summary_read      <= summary_read_next;
          summary_read_next <= summary_read_next + 1'b1;
        end
        waiting  <= fetch ? summary_available != summary_read_next : summary_available != summary_read;
        fetched  <= fetch;
        arriving <= fetched;
        if (arriving) tail <= !tail;
        if (go[m]) head <= !head;
        if (arriving && !go[m])      count <= count + 1'b1;
        else if (go[m] && !arriving) count <= count - 1'b1;
        for (int e = 0; e < 2; e++) matched[e] <= !(arriving && tail == 1'(e));
      end
    end


    // The lookup is redone every cycle from the entries, which a choice
    // creates or clears at once, so the match is a cycle behind the choice.
    // Whether any entry matches, and the kind of each waiting summary, are
    // registered beside it, so the offer below selects flags by the head and
    // no wide OR or summary decode follows that select.
    //
    // The compare and the OR are a tree of four-input steps, each kept as
    // its own wire so that it maps to one LUT: index bits compared two pairs
    // a LUT, the six results joined in two, an entry pair's matches joined,
    // and the four pairs joined. The hit is thus four LUTs deep.
    logic [SLOTS-1:0]   match_next [2];
    logic [1:0]         queued_hit;              // match is not zero
    logic [1:0]         queued_fill;             // a hole fill, which needs an entry
    logic [1:0]         queued_direct;           // REC_DATA that was not cut off
    (* keep *) logic [5:0]         pair_equal [2][SLOTS];   // two index bits each, the last with the valid flag
    (* keep *) logic [1:0]         part_equal [2][SLOTS];   // pairs 0 to 3, pairs 4 and 5
    (* keep *) logic [SLOTS/2-1:0] pair_hit [2];            // either entry of a pair matches
    logic [10:0]        entry_index_of [SLOTS];

    always_comb
      for (int k = 0; k < SLOTS; k++) entry_index_of[k] = entry_index[m * SLOTS + k];

    always_comb
      for (int e = 0; e < 2; e++) begin
        for (int k = 0; k < SLOTS; k++) begin
          for (int j = 0; j < 5; j++)
            pair_equal[e][k][j] = entry_index_of[k][2 * j +: 2] == queued[e].index[2 * j +: 2];
          pair_equal[e][k][5] = entry_valid[m * SLOTS + k] && entry_index_of[k][10] == queued[e].index[10];
          part_equal[e][k]    = {&pair_equal[e][k][5:4], &pair_equal[e][k][3:0]};
          match_next[e][k]    = &part_equal[e][k];
        end
        for (int k = 0; k < SLOTS / 2; k++)
          pair_hit[e][k] = &part_equal[e][2 * k] || &part_equal[e][2 * k + 1];
      end

    always_ff @(posedge host_clk)
      for (int e = 0; e < 2; e++) begin
        match[e]         <= match_next[e];
        queued_hit[e]    <= |pair_hit[e];
        queued_fill[e]   <= queued[e].data && queued[e].drain && !queued[e].aborted;
        queued_direct[e] <= queued[e].data && !queued[e].aborted;
      end

    // OFFER
    // Whether a hole fill finds its entry with room, or a free entry, comes
    // from the present match, so a hole fill may follow a structural
    // operation of its group as closely as any other record.
    // The kind flags are a cycle behind the summary, which matched[head]
    // covers, since it too sets a cycle after the summary arrives.
    /* verilator lint_off UNUSEDSIGNAL */
    summary_t         head_summary;              // the kind bits are read from the flags
    /* verilator lint_on UNUSEDSIGNAL */
    logic [SLOTS-1:0] head_match;
    logic             hit, needs_entry, direct, room;

    assign head_summary = queued[head];
    assign head_match   = match[head];
    assign hit          = queued_hit[head];
    assign needs_entry  = queued_fill[head];
    assign direct       = queued_direct[head];
    assign room         = hit ? !(|(head_match & entry_full[m * SLOTS +: SLOTS])) : free_any[m];

    // An entry change that is registered but not yet applied is not in the
    // lookup, so a record of the same group waits one cycle behind it.
    always_ff @(posedge host_clk) begin
      ready[m] <= !link_rst && !host_rst && count != 2'd0 && matched[head] &&
                  !(op_structural && op_group == 1'(m)) && (!needs_entry || room);
      offer_entry[m]        <= '0;
      offer_entry[m][m * SLOTS +: SLOTS] <= hit ? head_match : needs_entry ? free_onehot[m] : '0;
      for (int k = 0; k < SLOTS; k++)
        offer_creates[m * SLOTS + k] <= needs_entry && !hit && free_onehot[m][k];
      offer_create[m]       <= needs_entry && !hit;
      offer_increment[m]    <= needs_entry && hit;
      offer_end_write[m]    <= hit ? direct : needs_entry;
      offer_delivered[m]    <= direct && !hit;
      offer_index[m]        <= head_summary.index;
      offer_end[m]          <= head_summary.data_end;
      offer_words[m]        <= head_summary.words;
    end

`ifndef SYNTHESIS
    always @(posedge eng_clk)
      if (!link_rst_eng && end_push && fifo_in_word[m][64])
        $error("link_intake: a one-word record from mover %0d", m);

    // The registered hit and kind flags agree with the match and the
    // summary they were taken from, once the summary has settled.
    always @(posedge host_clk)
      for (int e = 0; e < 2; e++)
        if (!link_rst && matched[e] &&
            (queued_hit[e] != |match[e] ||
             queued_fill[e] != (queued[e].data && queued[e].drain && !queued[e].aborted) ||
             queued_direct[e] != (queued[e].data && !queued[e].aborted)))
          $error("link_intake: mover %0d hit or kind flags of summary %0d disagree with its match or summary", m, e);
`endif
  end

  // DRAIN SOURCE
  // The drain path enters through a skid register into a queue of 16 words
  // in distributed RAM, read through a head register. The header of the
  // oldest record not yet chosen is also kept aside for the choice, so the
  // next burst is looked up while the body ahead of it still streams. A
  // second header waits at the input until the first is chosen.
  logic        drain_valid, drain_take, drain_start, drain_write, drain_in_ready;
  logic        drain_accept;                     // drain_take without the valid
  logic [65:0] drain_word;
  logic [1:0]  drain_position;                   // 0 header word 0, 1 header word 1, 2 body
  logic        header_full;                      // a whole header waits to be chosen
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] drain_header0;                    // delivered and port bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic        drain_closes;                     // info bit 0, the last burst of a drain
  logic [ENTRIES-1:0] drain_match;
  logic [31:0] drain_end;

  // The drain path keeps its words and its place in the record through a
  // host_clk reset, and the SDRAM unit resumes at the first word not taken.
  // A link state clear empties it while the SDRAM unit keeps its place, so
  // the rest of the cut record is taken and dropped below, which releases it.
  assign drain_record_ready = drain_in_ready && !host_rst && !link_rst;

  skid_reg #(.WIDTH(66)) drain_stage (
    .clk(host_clk), .rst(link_rst),
    .in_valid(drain_record_valid && !host_rst), .in_ready(drain_in_ready),
    .in_data(drain_record_word[65:0]),
    .out_valid(drain_valid), .out_ready(drain_accept),
    .out_data(drain_word)
  );

  // QUEUE
  // The room flag is registered from the level a cycle old, so it may
  // refuse a word with one place free, which keeps the pointers out of the
  // input's ready.
  logic [65:0] drain_queue [16];                 // [65] last, [64] first, [63:0] data
  logic [3:0]  queue_write, queue_read;
  logic [4:0]  queue_level;
  logic [4:0]  queue_level_up, queue_level_down;
  logic        queue_room, queue_fill;
  logic        queue_any;                        // queue_level is not zero
  logic [65:0] drain_head;
  logic        drain_head_valid, drain_pop;
  logic        drain_head_ends;                  // the head is valid and the last word of its record

  // Both neighbours of the level are formed from the register alone, so the
  // write only selects one and no carry chain follows the input's decision.
  assign queue_level_up   = queue_level + 1'b1;
  assign queue_level_down = queue_level - 1'b1;
  assign queue_fill       = queue_any && (!drain_head_valid || drain_pop);
  assign drain_pop  = (word_select[WORD_DRAIN] || word_select[WORD_DRAIN_DUE]) && stage_ready && drain_head_valid;

  // Words outside a record are taken and dropped. A delivered bit that the
  // drain path sets is cleared.
  assign drain_start = drain_word[64] && !drain_word[65];
  assign drain_accept = !host_rst && queue_room && !(drain_position == 2'd0 && drain_start && header_full);
  assign drain_take   = drain_valid && drain_accept;
  assign drain_write = drain_take && (drain_position != 2'd0 || drain_start);

  always_ff @(posedge host_clk) begin
    if (drain_write)
      drain_queue[queue_write] <= {drain_word[65], drain_position == 2'd0, drain_word[63:32],
                                        drain_word[31] && drain_position != 2'd0, drain_word[30:0]};
    if (queue_fill) drain_head <= drain_queue[queue_read];
  end

  always_ff @(posedge host_clk) begin
    if (link_rst) begin
      queue_write      <= '0;
      queue_read       <= '0;
      queue_level      <= '0;
      queue_any        <= 1'b0;
      queue_room       <= 1'b0;
      drain_head_valid <= 1'b0;
      drain_head_ends  <= 1'b0;
      drain_position   <= 2'd0;
      header_full      <= 1'b0;
    end else begin
      if (drain_write) queue_write <= queue_write + 1'b1;
      if (queue_fill)  queue_read  <= queue_read + 1'b1;
      case ({drain_write, queue_fill})
        2'b10: begin
          queue_level <= queue_level_up;
          queue_any   <= 1'b1;
        end
        2'b01: begin
          queue_level <= queue_level_down;
          queue_any   <= queue_level != 5'd1;
        end
        default: ;
      endcase
      queue_room       <= queue_level < 5'd15;
      drain_head_valid <= queue_fill || (drain_head_valid && !drain_pop);
      if (queue_fill)     drain_head_ends <= drain_queue[queue_read][65];
      else if (drain_pop) drain_head_ends <= 1'b0;

      if (drain_take)
        case (drain_position)
          2'd0:    if (drain_start) drain_position <= 2'd1;
          2'd1:    drain_position <= drain_word[65] ? 2'd0 : 2'd2;
          default: if (drain_word[65]) drain_position <= 2'd0;
        endcase

      if (drain_take && drain_position == 2'd1) header_full <= 1'b1;
      else if (go[DRAIN])                       header_full <= 1'b0;
    end
  end

  // HEADER LOOKUP
  // Word 0 is held at least a cycle before word 1 completes the header, so
  // the match and the end are current by the time the header is whole.
  always_ff @(posedge host_clk) begin
    if (drain_take && drain_position == 2'd0 && drain_start) drain_header0 <= drain_word[63:0];
    if (drain_take && drain_position == 2'd1)                drain_closes  <= drain_word[48];
    drain_end <= drain_header0[63:32] + 32'(drain_header0[30:20]);
  end

  always_ff @(posedge host_clk)
    for (int i = 0; i < ENTRIES; i++)
      drain_match[i] <= i / SLOTS == int'(drain_header0[19]) && entry_valid[i] &&
                        entry_index[i] == drain_header0[18:8];

  // DRAIN OFFER
  // A drain burst waits until the record that filled its hole has passed.
  logic drain_kind, drain_last_burst, drain_hit, drain_hit_last;

  assign drain_kind       = drain_header0[3:0] == REC_DRAIN;
  assign drain_last_burst = drain_kind && drain_closes;
  assign drain_hit        = |drain_match;
  assign drain_hit_last   = |(drain_match & entry_last);

  always_ff @(posedge host_clk) begin
    ready[DRAIN] <= !link_rst && !host_rst && header_full && (!drain_kind || drain_hit) &&
                    !(op_structural && op_group == drain_header0[19]);
    offer_entry[DRAIN]  <= drain_match;
    for (int i = 0; i < ENTRIES; i++)
      offer_clears[i] <= drain_last_burst && drain_match[i] && entry_last[i];
    offer_end[DRAIN]    <= drain_end;
    offer_pointer       <= drain_last_burst;
    offer_last          <= drain_hit_last;
    offer_decrement     <= drain_last_burst && !drain_hit_last;
    offer_clear         <= drain_last_burst && drain_hit_last;
  end

  // CHOICE
  // The next record is chosen in the cycle the last word of the one before
  // is taken, so it starts in the next cycle, and a drain that arrived while
  // that record streamed is weighed with the movers. A mover record goes
  // first whenever one is whole and may go, the movers taking turns. After
  // three mover records in a row a waiting drain goes next, so drains keep
  // one record in four. Every record is two words or more, so choices are
  // at least two cycles apart.
  logic       last_mover;
  logic [1:0] mover_run;                         // mover records since the last drain record, up to three
  logic       drain_turn;                        // mover_run is three

  // The pick is the source that goes when the slot frees. Registers whose
  // value matters only beside a flag taken from go load by the pick, which
  // keeps the record end out of their data paths. The offers of the cycle
  // after a choice still describe the record chosen, so nothing is picked
  // in it.
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] went;                      // go of the cycle before
  logic               chose;                     // a choice in the cycle before

  always_comb begin
    pick[DRAIN] = !chose && ready[DRAIN] && (drain_turn || ready[1:0] == 2'b00);
    pick[0]     = !chose && ready[0] && !(ready[DRAIN] && drain_turn) && (!ready[1] || last_mover);
    pick[1]     = !chose && ready[1] && !(ready[DRAIN] && drain_turn) && (!ready[0] || !last_mover);
    go          = {SOURCES{slot_free}} & pick;
    choose      = |go;
  end

  // The turn flags follow the choice a cycle late, from its registered go.
  // Nothing is picked in the cycle after a choice, so no pick sees the old
  // values.
  always_ff @(posedge host_clk) begin
    if (link_rst) begin
      last_mover <= 1'b0;
      mover_run  <= 2'd0;
      drain_turn <= 1'b0;
      chose      <= 1'b0;
      went       <= '0;
    end else begin
      chose <= choose;
      went  <= go;
      if (went[0] || went[1]) last_mover <= went[1];
      if (went[DRAIN]) begin
        mover_run  <= 2'd0;
        drain_turn <= 1'b0;
      end else if (went[0] || went[1]) begin
        mover_run  <= drain_turn ? 2'd3 : mover_run + 1'b1;
        drain_turn <= mover_run >= 2'd2;
      end
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge host_clk) begin
    op_entry      <= ({ENTRIES{pick[0]}} & offer_entry[0]) | ({ENTRIES{pick[1]}} & offer_entry[1]) |
                     ({ENTRIES{pick[DRAIN]}} & offer_entry[DRAIN]);
    op_create     <= go[0] && offer_create[0] || go[1] && offer_create[1];
    op_increment  <= go[0] && offer_increment[0] || go[1] && offer_increment[1];
    op_decrement  <= go[DRAIN] && offer_decrement;
    op_clear      <= go[DRAIN] && offer_clear;
    op_structural <= go[0] && (offer_create[0] || offer_increment[0]) ||
                     go[1] && (offer_create[1] || offer_increment[1]) || go[DRAIN] && offer_pointer;
    op_group      <= pick[1] || pick[DRAIN] && drain_header0[19];
    op_end_write  <= go[0] && offer_end_write[0] || go[1] && offer_end_write[1];
    op_pointer    <= go[DRAIN] && offer_pointer;
    op_last       <= offer_last;
    op_cid        <= drain_header0[19:8];
    op_end        <= pick[0] ? offer_end[0] : pick[1] ? offer_end[1] : offer_end[DRAIN];
  end

  // ENTRY UPDATE
  // An entry is created or cleared at the end of the choice's cycle, so the
  // next lookups see it. A free entry keeps taking its group's head index,
  // which keeps the choice out of the index enables, and holds the right one
  // when it is created. The count and flags change a cycle later, from the
  // operation registers.
  assign op_slot = {|op_entry[ENTRIES-1:SLOTS], slot_of(op_entry[SLOTS-1:0] | op_entry[ENTRIES-1:SLOTS])};

  always_ff @(posedge host_clk)
    for (int i = 0; i < ENTRIES; i++) begin
      entry_valid[i] <= !link_rst && (go[i / SLOTS] && offer_creates[i] ||
                                      entry_valid[i] && !(go[DRAIN] && offer_clears[i]));
      if (!entry_valid[i]) entry_index[i] <= offer_index[i / SLOTS];
    end

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (link_rst) begin
        entry_outstanding[i] <= '0;
        entry_full[i]        <= 1'b0;
        entry_last[i]        <= 1'b0;
      end else if (op_entry[i] && op_structural) begin
        entry_full[i]  <= op_increment && entry_outstanding[i] == 6'd62;
        entry_last[i]  <= op_create || op_decrement && entry_outstanding[i] == 6'd2;
        if (op_create || op_clear)
          entry_outstanding[i] <= 6'(op_create);
        else
          entry_outstanding[i] <= entry_outstanding[i] + {{5{op_decrement}}, 1'b1};
      end
    end

    for (int g = 0; g < 2; g++) begin
      free_any[g] <= !(&entry_valid[g * SLOTS +: SLOTS]);
      for (int k = 0; k < SLOTS; k++)
        free_onehot[g][k] <= !entry_valid[g * SLOTS + k] &&
                             &(entry_valid[g * SLOTS +: SLOTS] | ~((SLOTS'(1) << k) - 1'b1));
    end
  end

  // A REC_DATA's end is written at the end of its operation cycle, and a
  // drain chosen at least two cycles later reads it in its own.
  always_ff @(posedge host_clk)
    if (op_end_write) direct_end_ram[op_slot] <= op_end;

  // DELIVERED POINTER
  // While drains of a connection are outstanding, direct_end holds the end of
  // its in-order records. When the last drain completes, the pointer moves to
  // the later of that and the drain's end, so a short tail that overtook the
  // drain is not stranded. The value is ready three cycles after the
  // operation, when the REC_DELIVERED behind a one-word burst is due.
  logic        pointer_last;
  logic        pointer_later;
  logic [11:0] pointer_cid;
  logic [31:0] pointer_direct_end;
  logic [31:0] pointer_drain_end;
  logic [31:0] delivered_seq;

  always_ff @(posedge host_clk) begin
    if (op_pointer) begin
      pointer_last       <= op_last;
      pointer_cid        <= op_cid;
      pointer_direct_end <= direct_end_ram[op_slot];
      pointer_drain_end  <= op_end;
    end
    pointer_later <= pointer_last && seq_lt(pointer_drain_end, pointer_direct_end);
    delivered_seq <= pointer_later ? pointer_direct_end : pointer_drain_end;
  end

  record_header_t delivered_header;

  always_comb begin
    delivered_header      = '0;
    delivered_header.kind = REC_DELIVERED;
    delivered_header.cid  = pointer_cid;
    delivered_header.seq  = delivered_seq;
  end

  // EMISSION
  // Each word comes from a crossing output, the drain head or the pointer
  // registers, picked by a one-hot select, which takes the chosen source
  // when the last word of a record is taken.
  logic        current_delivered;
  logic        stage_valid, stage_take;
  logic [66:0] stage_word;
  logic [66:0] mover_word [2];
  logic        output_ready;

  for (genvar m = 0; m < 2; m++) begin : delivered_bit
    assign mover_word[m] = {fifo_out_word[m][66:32],
                            fifo_out_word[m][64] ? current_delivered : fifo_out_word[m][31],
                            fifo_out_word[m][30:0]};
  end

  assign fifo_out_ready[0] = word_select[WORD_MOVER0] && stage_ready;
  assign fifo_out_ready[1] = word_select[WORD_MOVER1] && stage_ready;

  always_comb begin
    stage_valid = word_select[WORD_MOVER0] && fifo_out_valid[0] || word_select[WORD_MOVER1] && fifo_out_valid[1] ||
                  (word_select[WORD_DRAIN] || word_select[WORD_DRAIN_DUE]) && drain_head_valid ||
                  word_select[WORD_DELIVERED0] || word_select[WORD_DELIVERED1];

    stage_word = ({67{word_select[WORD_MOVER0]}} & mover_word[0]) |
                 ({67{word_select[WORD_MOVER1]}} & mover_word[1]) |
                 ({67{word_select[WORD_DRAIN] || word_select[WORD_DRAIN_DUE]}} & {1'b0, drain_head}) |
                 ({67{word_select[WORD_DELIVERED0]}} & {3'b001, delivered_header[63:0]}) |
                 ({67{word_select[WORD_DELIVERED1]}} & {3'b010, delivered_header[127:64]});

    record_end = ending || word_select[WORD_DRAIN] && drain_head_ends;
    slot_free  = stage_ready && record_end;
  end

  // ENDING
  // The end of a mover record is known a cycle ahead from its length in the
  // summary, so the choice starts from registers. A drain burst ends on the
  // last flag of the drain head, which is registered too. A mover record and
  // a REC_DELIVERED always have their next word, so each cycle with the
  // output ready takes one.
  logic [8:0] remaining;                         // words of the mover record from the one offered

  always_ff @(posedge host_clk) begin
    if (link_rst) begin
      ending <= 1'b1;
    end else if (slot_free) begin
      ending    <= !(|pick);
      remaining <= pick[1] ? offer_words[1] : offer_words[0];
    end else if (stage_ready) begin
      ending    <= (word_select[WORD_MOVER0] || word_select[WORD_MOVER1]) ? remaining == 9'd2
                                                                          : word_select[WORD_DELIVERED0];
      remaining <= remaining - 1'b1;
    end
  end

  // The last burst of a drain is followed by its REC_DELIVERED.
  always_ff @(posedge host_clk) begin
    if (link_rst) begin
      word_select <= '0;
    end else if (slot_free) begin
      word_select <= {2'b00, go[DRAIN] && offer_pointer, go[DRAIN] && !offer_pointer, go[1], go[0]};
    end else if (stage_ready) begin
      // Under these two selects the word on offer is the drain head or a
      // REC_DELIVERED word, so the take needs only the head's valid and not
      // the whole stage_valid.
      if (word_select[WORD_DRAIN_DUE] && drain_head_valid && drain_head[65])
        word_select <= 6'(1) << WORD_DELIVERED0;
      if (word_select[WORD_DELIVERED0])
        word_select <= 6'(1) << WORD_DELIVERED1;
    end

    if (slot_free) current_delivered <= pick[0] && offer_delivered[0] || pick[1] && offer_delivered[1];
  end

`ifndef SYNTHESIS
  // The drain queue's flag is kept beside its level and must agree with it.
  always @(posedge host_clk)
    if (!link_rst && queue_any != (queue_level != 5'd0))
      $error("link_intake: the drain queue's flag disagrees with its level");

  // A mover record is chosen only once it is whole, so its words never run out.
  always @(posedge host_clk)
    if (!link_rst && (word_select[WORD_MOVER0] && !fifo_out_valid[0] || word_select[WORD_MOVER1] && !fifo_out_valid[1]))
      $error("link_intake: a mover record ran short of words while it was sent");

  // The length in the summary agrees with the last flag.
  always @(posedge host_clk)
    for (int m = 0; m < 2; m++)
      if (!link_rst && word_select[m] && stage_take && ending != fifo_out_word[m][65])
        $error("link_intake: mover %0d record ends against its summary's length", m);

  // A burst carries at least one body word, so its REC_DELIVERED never
  // comes before the pointer.
  logic [1:0] pointer_age;

  always @(posedge host_clk) begin
    pointer_age <= {pointer_age[0], op_pointer};
    if (!link_rst && word_select[WORD_DELIVERED0] && (op_pointer || |pointer_age))
      $error("link_intake: a REC_DELIVERED left before its pointer was ready");
  end

  // A chosen hole fill or last burst names exactly one entry, and the entry
  // it creates or clears agrees with its exact offer.
  always @(posedge host_clk)
    for (int s = 0; s < SOURCES; s++)
      if (!link_rst && go[s] &&
          (s == DRAIN ? offer_pointer && !$onehot(offer_entry[DRAIN]) ||
                        offer_clears != (offer_clear ? offer_entry[DRAIN] : '0)
                      : (offer_create[s] || offer_increment[s]) && !$onehot(offer_entry[s]) ||
                        offer_creates[s * SLOTS +: SLOTS] != (offer_create[s] ? offer_entry[s][s * SLOTS +: SLOTS] : '0)))
        $error("link_intake: source %0d changes an entry other than exactly the one its lookup gives", s);
`endif

  // OUTPUT REGISTER
  // A skid register keeps the framer's ready out of the selection logic.
  skid_reg #(.WIDTH(67)) output_stage (
    .clk(host_clk), .rst(link_rst),
    .in_valid(stage_valid && !host_rst), .in_ready(output_ready), .in_data(stage_word),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_word)
  );

  assign stage_ready = !host_rst && output_ready;
  assign stage_take  = stage_valid && stage_ready;

endmodule

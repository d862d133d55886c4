// Out-of-order interval unit: list update by index, merge, evict, rank and order renumbering and SACK block choice.
module engine_intervals
  import toe_pkg::*;
(
  input  logic                      clk,
  input  logic [SLOT_CYCLES-1:0]    step,

  // steady from step 0
  input  interval_t [NIV-1:0]       list,
  input  logic [31:0]               rcv_nxt,

  // steady from step 3, offsets from rcv_nxt
  input  logic [10:0]               keep_length,
  input  logic [RING_W:0]           kept_start,
  input  logic [RING_W:0]           kept_end,
  input  logic                      in_order,
  input  logic                      out_of_order,   // kept range within the ring reach
  input  logic                      clear,          // new list empty, steady from step 2

  // decision, steady from step 5
  output logic                      took,           // entries taken off by an in-order segment
  output logic                      drain_valid,
  output logic [RING_W:0]           drain_end,      // offset of the drained entry's end
  output logic                      covered,        // kept range inside an entry
  output logic                      merged,
  output logic                      inserted,

  // new list valid in step 8, SACK blocks in step 9
  output interval_t [NIV-1:0]       new_list,
  output logic [2:0]                blocks,
  output sack_block_t [SACK_MAX-1:0] sack
);

  localparam int OFF_W   = RING_W + 1;
  localparam int COUNT_W = $clog2(NIV + 1);
  localparam int RANK_W  = 4;

  logic [NIV-1:0] valid;

  always_comb
    for (int i = 0; i < NIV; i++) valid[i] = list[i].valid;

  // OFFSETS AND RANK ORDER
  // Entries always lie within the ring reach of rcv_nxt, so offsets are
  // taken modulo twice the ring size.
  logic [OFF_W-1:0] start_offset [NIV];
  logic [OFF_W-1:0] end_offset   [NIV];
  logic [NIV-1:0]   ranked_ahead [NIV];   // [i][k]: entry k ranks before entry i
  logic [NIV-1:0]   farthest;             // entry with the greatest start of a full list

  // The list and the segment's offsets are steady through the update, so
  // the unit's registers load every cycle and settle a step after their
  // inputs. Only the SACK selectors follow the step strobes.
  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      start_offset[i] <= list[i].start[OFF_W-1:0] - rcv_nxt[OFF_W-1:0];
      end_offset[i]   <= start_offset[i] + list[i].length[OFF_W-1:0];
      farthest[i]     <= valid[i] && list[i].order == 4'(NIV - 1);
      for (int k = 0; k < NIV; k++)
        ranked_ahead[i][k] <= valid[k] && list[k].rank < list[i].rank;
    end

  // COMPARE
  // An in-order segment compares against keep_length and an out-of-order one
  // against the kept end, so those two share one pair of comparators.
  logic [NIV-1:0]   take;
  logic [NIV-1:0]   drain;
  logic [NIV-1:0]   below;
  logic [NIV-1:0]   starts_before;
  logic [NIV-1:0]   ends_after;
  logic [NIV-1:0]   covers;
  logic [NIV-1:0]   merge;
  logic [OFF_W-1:0] bound;

  assign bound = in_order ? OFF_W'(keep_length) : kept_end;

  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      automatic logic start_within = start_offset[i] <= bound;
      automatic logic end_beyond   = end_offset[i] > bound;
      automatic logic start_before = start_offset[i] < kept_start;
      automatic logic start_equal  = start_offset[i] == kept_start;
      automatic logic end_equal    = end_offset[i] == kept_end;
      take[i]          <= valid[i] && start_within;
      drain[i]         <= valid[i] && start_within && end_beyond;
      below[i]         <= valid[i] && end_offset[i] < kept_start;
      starts_before[i] <= start_before;
      ends_after[i]    <= end_beyond;
      covers[i]        <= valid[i] && (start_before || start_equal) && (end_beyond || end_equal);
      merge[i]         <= valid[i] && start_within && !(end_offset[i] < kept_start);
    end

  // DECISION
  // Entries stay at their index. Entries that are taken, merged or evicted
  // are cleared, and a new entry goes to the lowest free index. Only one
  // merging entry can start before the new range and only one can end after
  // it, because entries never touch, so the merged bounds are one-hot picks.
  logic [NIV-1:0]   head;
  logic [NIV-1:0]   tail;
  logic [OFF_W-1:0] head_start;
  logic [OFF_W-1:0] tail_end;
  logic [OFF_W-1:0] drained_end;
  logic             full;
  logic             room;
  logic             decide_merged;
  logic             decide_inserted;
  logic [NIV-1:0]   decide_removed;

  always_comb begin
    head        = merge & starts_before;
    tail        = merge & ends_after;
    head_start  = '0;
    tail_end    = '0;
    drained_end = '0;
    for (int i = 0; i < NIV; i++) begin
      head_start  = head_start | ({OFF_W{head[i]}} & start_offset[i]);
      tail_end    = tail_end | ({OFF_W{tail[i]}} & end_offset[i]);
      drained_end = drained_end | ({OFF_W{drain[i]}} & end_offset[i]);
    end

    full            = valid == '1;
    room            = !(|(farthest & below));
    decide_merged   = out_of_order && |merge;
    decide_inserted = out_of_order && !(|merge) && (!full || room);

    for (int i = 0; i < NIV; i++)
      decide_removed[i] = in_order ? take[i]
                        : decide_merged ? merge[i]
                        : decide_inserted && full && farthest[i];
  end

  logic [NIV-1:0]     survive;
  logic               has_new;
  logic [COUNT_W-1:0] below_count;
  logic [COUNT_W-1:0] take_count;
  logic [COUNT_W-1:0] merge_count;
  logic [OFF_W-1:0]   new_start_offset;
  logic [OFF_W-1:0]   new_end_offset;

  always_ff @(posedge clk) begin
    took             <= in_order && |take;
    drain_valid      <= in_order && |drain;
    drain_end        <= drained_end;
    covered          <= out_of_order && |covers;
    merged           <= decide_merged;
    inserted         <= decide_inserted;
    survive          <= valid & ~decide_removed;
    has_new          <= decide_merged || decide_inserted;
    below_count      <= COUNT_W'($countones(below));
    take_count       <= COUNT_W'($countones(take));
    merge_count      <= COUNT_W'($countones(merge));
    new_start_offset <= |head ? head_start : kept_start;
    new_end_offset   <= |tail ? tail_end : kept_end;
  end

  // ORDER AND FREE INDEX
  // Taken entries are the first ones in order, merged entries a run that
  // starts after the entries below the new range, and the new entry takes
  // the place of that run, so every survivor moves by one count. Both counts
  // are taken straight from the compare flags, which keeps the merge
  // decision out of the adder trees.
  logic [RANK_W-1:0] order_new [NIV];
  logic [NIV-1:0]    target;
  logic [RANK_W-1:0] removed_count;

  assign removed_count = RANK_W'(in_order ? take_count : merge_count);

  always_ff @(posedge clk) begin
    for (int i = 0; i < NIV; i++) begin
      automatic logic [RANK_W-1:0] order = list[i].order;
      automatic logic              after = order >= RANK_W'(below_count);
      if (in_order)      order_new[i] <= order - removed_count;
      else if (!after)   order_new[i] <= order;
      else if (merged)   order_new[i] <= order - removed_count + 1'b1;
      else if (inserted) order_new[i] <= order + 1'b1;
      else               order_new[i] <= order;
    end
    target <= has_new ? (~survive & (survive + 1'b1)) : '0;
  end

  // RANKS
  // The entry with new data takes rank 0. Every other survivor counts the
  // survivors ranked before it, so the old order is kept and gaps close.
  // The count is summed over two steps, in halves first.
  localparam int HALF = NIV / 2;

  logic [RANK_W-1:0]  ahead_low  [NIV];
  logic [RANK_W-1:0]  ahead_high [NIV];
  logic [RANK_W-1:0]  rank_new   [NIV];
  logic [NIV-1:0]     sack_pick  [SACK_MAX];   // [b][i]: entry i takes rank b
  interval_t          new_entry;
  logic [COUNT_W-1:0] count_new;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NIV; i++) begin
      ahead_low[i]  <= RANK_W'($countones(ranked_ahead[i][HALF-1:0] & survive[HALF-1:0]));
      ahead_high[i] <= RANK_W'($countones(ranked_ahead[i][NIV-1:HALF] & survive[NIV-1:HALF]));
      rank_new[i]   <= survive[i] ? ahead_low[i] + ahead_high[i] + RANK_W'(has_new) : '0;
      for (int b = 0; b < SACK_MAX; b++)
        sack_pick[b][i] <= survive[i] && ahead_low[i] + ahead_high[i] + RANK_W'(has_new) == RANK_W'(b);
    end
    new_entry        <= '0;
    new_entry.start  <= rcv_nxt + 32'(new_start_offset);
    new_entry.length <= 17'(new_end_offset - new_start_offset);
    new_entry.order  <= RANK_W'(below_count);
    new_entry.valid  <= 1'b1;
    count_new        <= COUNT_W'($countones(survive));
  end

  // SURVIVORS
  // The surviving entries are copied into a local register, which keeps the
  // long route from the state register out of the final choice.
  interval_t kept [NIV];

  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      kept[i]        <= '0;
      kept[i].start  <= list[i].start;
      kept[i].length <= list[i].length;
      kept[i].valid  <= survive[i];
    end

  // SACK CHOICE
  // Two selectors take ranks 0 and 1 in step 7 and ranks 2 and 3 in step 8.
  logic [31:0] sack_left   [SACK_MAX];
  logic [16:0] sack_length [SACK_MAX];

  always_ff @(posedge clk)
    if (step[7] || step[8]) begin
      for (int lane = 0; lane < 2; lane++) begin
        automatic logic        pick_new = lane == 0 && step[7] && has_new;
        automatic logic [31:0] left     = {32{pick_new}} & new_entry.start;
        automatic logic [16:0] length   = {17{pick_new}} & new_entry.length;
        for (int i = 0; i < NIV; i++) begin
          automatic logic pick = step[8] ? sack_pick[2 + lane][i] : sack_pick[lane][i];
          left   = left | ({32{pick}} & list[i].start);
          length = length | ({17{pick}} & list[i].length);
        end
        sack_left[{step[8], 1'(lane)}]   <= left;
        sack_length[{step[8], 1'(lane)}] <= length;
      end
    end

  always_ff @(posedge clk) begin
    automatic logic [COUNT_W-1:0] total = count_new + COUNT_W'(has_new);
    blocks <= total > COUNT_W'(SACK_MAX) ? 3'(SACK_MAX) : 3'(total);
  end

  // NEW LIST
  always_comb begin
    for (int j = 0; j < NIV; j++) begin
      new_list[j] = '0;
      if (target[j]) begin
        new_list[j] = new_entry;
      end else if (kept[j].valid) begin
        new_list[j]       = kept[j];
        new_list[j].rank  = rank_new[j];
        new_list[j].order = order_new[j];
      end
      if (clear) new_list[j] = '0;
    end
    for (int b = 0; b < SACK_MAX; b++)
      sack[b] = 3'(b) < blocks ? '{left: sack_left[b], right: sack_left[b] + 32'(sack_length[b])}
                               : '0;
  end

endmodule

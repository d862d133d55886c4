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
  input  logic [RING_W:0]           kept_start,
  input  logic [RING_W:0]           kept_end,
  input  logic [RING_W:0]           kept_last,      // kept_end - 1
  input  logic                      in_order,
  input  logic                      out_of_order,   // kept range within the ring reach
  input  logic                      clear,          // new list empty, steady from step 2

  // decision, steady from step 5, drain_end from step 6
  output logic                      took,           // entries taken off by an in-order segment
  output logic                      drain_valid,
  output logic [RING_W:0]           drain_end,      // offset of the drained entry's end
  output logic                      covered,        // kept range inside an entry
  output logic                      merged,
  output logic                      inserted,

  // new list valid in step 8, SACK blocks in step 9, those from blocks on unused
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
  // taken modulo twice the ring size. An entry starts less than the ring
  // size beyond rcv_nxt, so the top bit of its start offset is zero.
  logic [OFF_W-1:0] start_offset [NIV];
  logic [OFF_W-1:0] end_offset   [NIV];
  logic [NIV-1:0]   rank_below   [NIV];   // [i][k], k < i: entry k ranks before entry i
  logic [NIV-1:0]   ranked_ahead [NIV];   // [i][k]: entry k ranks before entry i
  logic [NIV-1:0]   farthest;             // entry with the greatest start of a full list

  // The list and the segment's offsets are steady through the update, so
  // the unit's registers load every cycle and settle a step after their
  // inputs. Only the two selectors, their picks and the registers they load
  // follow the step strobes.
  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      automatic logic [RING_W-1:0] start_low = list[i].start[RING_W-1:0] - rcv_nxt[RING_W-1:0];
      start_offset[i] <= OFF_W'(start_low);
      end_offset[i]   <= start_offset[i] + list[i].length[OFF_W-1:0];
      farthest[i]     <= valid[i] && list[i].order == 4'(NIV - 1);
      rank_below[i]   <= '0;
      for (int k = 0; k < i; k++)
        rank_below[i][k] <= list[k].rank < list[i].rank;
    end

  // Valid entries hold distinct ranks, so only one triangle of the rank
  // compare is built and the other is its complement. The result is used
  // only where both entries survive.
  always_comb
    for (int i = 0; i < NIV; i++)
      for (int k = 0; k < NIV; k++)
        ranked_ahead[i][k] = k < i ? rank_below[i][k] : k > i && !rank_below[k][i];

  // COMPARE
  // An in-order segment has kept_start zero and kept_end equal to
  // keep_length, so its merging entries are the ones taken. The entry that
  // drains passes keep_length, and out of order the entry that ends the
  // merged range reaches kept_end. The compare against kept_last counts an
  // entry ending at kept_end too, which gives the same merged end and a
  // covering entry without another comparator.
  logic [NIV-1:0]   merge;
  logic [NIV-1:0]   drain;
  logic [NIV-1:0]   below;
  logic [NIV-1:0]   starts_early;         // start at or before kept_start
  logic [NIV-1:0]   covers;
  logic [OFF_W-1:0] end_bound;

  assign end_bound = in_order ? kept_end : kept_last;

  // Every compare is written as a less-than, which yosys maps to a bare
  // carry chain. Its less-or-equal and greater-than take a dozen more LUTs
  // each.
  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      automatic logic start_within = !(kept_end < start_offset[i]);
      automatic logic end_beyond   = end_bound < end_offset[i];
      automatic logic end_before   = end_offset[i] < kept_start;
      automatic logic start_by     = !(kept_start < start_offset[i]);
      merge[i]         <= valid[i] && start_within && !end_before;
      drain[i]         <= valid[i] && start_within && end_beyond;
      below[i]         <= valid[i] && end_before;
      starts_early[i]  <= start_by;
      covers[i]        <= valid[i] && start_by && end_beyond;
    end

  // DECISION
  // Entries stay at their index. Entries that are taken, merged or evicted
  // are cleared, and a new entry goes to the lowest free index.
  logic             full;
  logic             room;
  logic             decide_merged;
  logic             decide_inserted;
  logic [NIV-1:0]   decide_removed;

  always_comb begin
    full            = valid == '1;
    room            = !(|(farthest & below));
    decide_merged   = out_of_order && |merge;
    decide_inserted = out_of_order && !(|merge) && (!full || room);

    for (int i = 0; i < NIV; i++)
      decide_removed[i] = in_order ? merge[i]
                        : decide_merged ? merge[i]
                        : decide_inserted && farthest[i];
  end

  logic [NIV-1:0]     survive;
  logic               has_new;
  logic [COUNT_W-1:0] below_count;
  logic [RANK_W-1:0]  merge_count;          // 16 wraps to 0, and then no entry survives
  logic [OFF_W-1:0]   new_start_offset;     // from step 6
  logic [OFF_W-1:0]   new_end_offset;

  always_ff @(posedge clk) begin
    took        <= in_order && |merge;
    drain_valid <= in_order && |drain;
    covered     <= out_of_order && |covers;
    merged      <= decide_merged;
    inserted    <= decide_inserted;
    survive     <= valid & ~decide_removed;
    has_new     <= decide_merged || decide_inserted;
    below_count <= COUNT_W'($countones(below));
    merge_count <= RANK_W'($countones(merge));
  end

  // ORDER AND FREE INDEX
  // Taken entries are the first ones in order, merged entries a run that
  // starts after the entries below the new range, and the new entry takes
  // the place of that run, so every survivor that is not below the new range
  // moves by one count, the same for all.
  logic [RANK_W-1:0] order_new [NIV];
  logic [NIV-1:0]    target;
  logic [NIV-1:0]    target_next;
  logic [NIV-1:0]    keep;
  logic [RANK_W-1:0] order_shift;

  always_comb begin
    if (in_order)      order_shift = -merge_count;
    else if (merged)   order_shift = RANK_W'(1) - merge_count;
    else if (inserted) order_shift = RANK_W'(1);
    else               order_shift = '0;

    // A cleared list keeps neither survivors nor a new entry, so the valid,
    // rank and order fields need no further choice in the new list.
    keep        = clear ? '0 : survive;
    target_next = has_new && !clear ? ~survive & (survive + 1'b1) : '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NIV; i++)
      if (keep[i])             order_new[i] <= below[i] ? list[i].order : list[i].order + order_shift;
      else if (target_next[i]) order_new[i] <= RANK_W'(below_count);
      else                     order_new[i] <= '0;
    target <= target_next;
  end

  // SURVIVORS
  // The surviving entries and rcv_nxt are copied into local registers, which
  // keeps the long route from the state register out of the final choice and
  // the SACK edges.
  logic [31:0]    held_start  [NIV];
  logic [16:0]    held_length [NIV];
  logic [NIV-1:0] held;
  logic [31:0]    held_rcv_nxt;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NIV; i++) begin
      held_start[i]  <= list[i].start;
      held_length[i] <= list[i].length;
      held[i]        <= keep[i];
    end
    held_rcv_nxt <= rcv_nxt;
  end

  // RANKS
  // The entry with new data takes rank 0. Every other survivor counts the
  // survivors ranked before it, so the old order is kept and gaps close.
  // The count is summed over two steps, in halves first.
  localparam int HALF = NIV / 2;

  logic [RANK_W-1:0]  ahead_low  [NIV];
  logic [RANK_W-1:0]  ahead_high [NIV];
  logic [RANK_W-1:0]  rank_new   [NIV];
  logic [31:0]        new_start;
  logic [16:0]        new_length;
  logic [COUNT_W-1:0] count_new;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NIV; i++) begin
      ahead_low[i]  <= RANK_W'($countones(ranked_ahead[i][HALF-1:0] & survive[HALF-1:0]));
      ahead_high[i] <= RANK_W'($countones(ranked_ahead[i][NIV-1:HALF] & survive[NIV-1:HALF]));
      rank_new[i]   <= keep[i] ? ahead_low[i] + ahead_high[i] + RANK_W'(has_new) : '0;
    end
    new_start        <= held_rcv_nxt + 32'(new_start_offset);
    new_length       <= 17'(new_end_offset - new_start_offset);
    count_new        <= COUNT_W'($countones(survive));
  end

  // SELECTORS
  // Two selectors take the offsets of one entry each. In step 5 the first
  // takes the merged bounds, the start of the merging entry that starts at
  // or before kept_start and the end of the one that reaches kept_end. Only
  // one entry can do each, because entries never touch. In steps 7 and 8 the
  // selectors take the SACK blocks of ranks 0 and 1 and then of ranks 2 and
  // 3. The picks of ranks 0 and 1 come from the two halves of the count, a
  // step before the new ranks settle. A cleared list has zero ranks, and no
  // ACK is made for it.
  logic [NIV-1:0]   start_pick;             // first selector, start offset
  logic [NIV-1:0]   end_pick;               // first selector, end offset
  logic [NIV-1:0]   second_pick;
  logic [OFF_W-1:0] first_start;
  logic [OFF_W-1:0] first_end;
  logic [OFF_W-1:0] second_start;
  logic [OFF_W-1:0] second_end;
  logic             pick_new;

  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      automatic logic low_none  = ahead_low[i] == '0;
      automatic logic high_none = ahead_high[i] == '0;
      automatic logic none      = low_none && high_none;
      automatic logic one       = low_none && ahead_high[i] == RANK_W'(1)
                               || high_none && ahead_low[i] == RANK_W'(1);
      if (step[4]) begin
        start_pick[i] <= merge[i] && starts_early[i];
        end_pick[i]   <= drain[i];
      end else if (step[7]) begin
        start_pick[i] <= rank_new[i] == RANK_W'(2);
        end_pick[i]   <= rank_new[i] == RANK_W'(2);
      end else begin
        start_pick[i] <= survive[i] && !has_new && none;
        end_pick[i]   <= survive[i] && !has_new && none;
      end
      second_pick[i] <= step[7] ? rank_new[i] == RANK_W'(3)
                                : survive[i] && (has_new ? none : one);
    end

  always_comb begin
    pick_new     = step[7] && has_new;
    first_start  = {OFF_W{pick_new}} & new_start_offset;
    first_end    = {OFF_W{pick_new}} & new_end_offset;
    second_start = '0;
    second_end   = '0;
    for (int i = 0; i < NIV; i++) begin
      first_start  = first_start | ({OFF_W{start_pick[i]}} & start_offset[i]);
      first_end    = first_end | ({OFF_W{end_pick[i]}} & end_offset[i]);
      second_start = second_start | ({OFF_W{second_pick[i]}} & start_offset[i]);
      second_end   = second_end | ({OFF_W{second_pick[i]}} & end_offset[i]);
    end
  end

  // MERGED BOUNDS
  always_ff @(posedge clk)
    if (step[5]) begin
      new_start_offset <= |(merge & starts_early) ? first_start : kept_start;
      new_end_offset   <= |drain ? first_end : kept_end;
      drain_end        <= first_end;
    end

  // SACK BLOCKS
  // Each selector's edges are added to rcv_nxt as they are taken, so four
  // adders serve the four blocks over the two steps.
  always_ff @(posedge clk)
    if (step[7] || step[8]) begin
      sack[{step[8], 1'b0}] <= '{left:  held_rcv_nxt + 32'(first_start),
                                 right: held_rcv_nxt + 32'(first_end)};
      sack[{step[8], 1'b1}] <= '{left:  held_rcv_nxt + 32'(second_start),
                                 right: held_rcv_nxt + 32'(second_end)};
    end

  always_ff @(posedge clk) begin
    automatic logic [COUNT_W-1:0] total = count_new + COUNT_W'(has_new);
    blocks <= COUNT_W'(SACK_MAX) < total ? 3'(SACK_MAX) : 3'(total);
  end

  // NEW LIST
  always_comb begin
    for (int j = 0; j < NIV; j++) begin
      new_list[j]        = '0;
      new_list[j].start  = target[j] ? new_start : held[j] ? held_start[j] : '0;
      new_list[j].length = target[j] ? new_length : held[j] ? held_length[j] : '0;
      new_list[j].rank   = rank_new[j];
      new_list[j].order  = order_new[j];
      new_list[j].valid  = target[j] || held[j];
    end
  end

endmodule

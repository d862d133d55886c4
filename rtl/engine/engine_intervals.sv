// Out-of-order interval unit: sorted list update, merge, evict, rank renumbering and SACK block choice.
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
  localparam int SHIFT_W = $clog2(NIV + 2);
  localparam int RANK_W  = 4;

  typedef struct packed {
    logic [31:0]       start;
    logic [16:0]       length;
    logic [RANK_W-1:0] rank;
    logic              valid;
  } entry_t;

  logic [NIV-1:0] valid;

  always_comb
    for (int i = 0; i < NIV; i++) valid[i] = list[i].valid;

  // OFFSETS AND RANK ORDER
  // Entries always lie within the ring reach of rcv_nxt, so offsets are
  // taken modulo twice the ring size.
  logic [OFF_W-1:0] start_offset [NIV];
  logic [OFF_W-1:0] end_offset   [NIV];
  logic [NIV-1:0]   ranked_ahead [NIV];   // [i][k]: entry k ranks before entry i

  // The list and the segment's offsets are steady through the update, so
  // the unit's registers load every cycle and settle a step after their
  // inputs. Only the SACK selectors follow the step strobes.
  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      start_offset[i] <= list[i].start[OFF_W-1:0] - rcv_nxt[OFF_W-1:0];
      end_offset[i]   <= start_offset[i] + list[i].length[OFF_W-1:0];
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
  // Merging entries form one run of indices. The run, or the new entry,
  // goes to the index after the entries below it, and the entries behind
  // it move by shift - 1.
  // Entries below the new range and entries not above it are both prefixes
  // of the list, so their counts come from thermometer codes and the merge
  // count is their difference.
  function automatic logic [COUNT_W-1:0] prefix_count(input logic [NIV-1:0] prefix);
    logic [COUNT_W-1:0] count;
    count = '0;
    for (int k = 0; k < NIV; k++)
      if (prefix[k] && (k == NIV - 1 || !prefix[(k + 1) % NIV])) count = count | COUNT_W'(k + 1);
    return count;
  endfunction

  logic [NIV-1:0]     first;
  logic [NIV-1:0]     last;
  logic [OFF_W-1:0]   first_start;
  logic [OFF_W-1:0]   last_end;
  logic [OFF_W-1:0]   drained_end;
  logic               first_before;
  logic               last_after;
  logic               decide_merged;
  logic               decide_inserted;
  logic               room;
  logic [NIV-1:0]     decide_removed;

  always_comb begin
    for (int i = 0; i < NIV; i++) begin
      first[i] = merge[i] && (i == 0 || !merge[(i + NIV - 1) % NIV]);
      last[i]  = merge[i] && (i == NIV - 1 || !merge[(i + 1) % NIV]);
    end

    first_start = '0;
    last_end    = '0;
    drained_end = '0;
    for (int i = 0; i < NIV; i++) begin
      first_start = first_start | ({OFF_W{first[i]}} & start_offset[i]);
      last_end    = last_end | ({OFF_W{last[i]}} & end_offset[i]);
      drained_end = drained_end | ({OFF_W{drain[i]}} & end_offset[i]);
    end
    first_before = |(first & starts_before);
    last_after   = |(last & ends_after);

    room            = !below[NIV-1];
    decide_merged   = out_of_order && |merge;
    decide_inserted = out_of_order && !(|merge) && (!valid[NIV-1] || room);

    for (int i = 0; i < NIV; i++)
      decide_removed[i] = in_order ? take[i]
                        : decide_merged ? merge[i]
                        : decide_inserted && valid[NIV-1] && i == NIV - 1;
  end

  logic [NIV-1:0]     survive;
  logic               has_new;
  logic [COUNT_W-1:0] below_total;
  logic [COUNT_W-1:0] take_total;      // entries not above the range when out of order
  logic [SHIFT_W-1:0] shift;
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
    below_total      <= prefix_count(below);
    take_total       <= prefix_count(take);
    new_start_offset <= decide_merged && first_before ? first_start : kept_start;
    new_end_offset   <= decide_merged && last_after ? last_end : kept_end;
  end

  // The position of each output against that index is registered as one-hot
  // masks, so that the final choice of the new list is two gates deep.
  logic [NIV-1:0] before_split;
  logic [NIV-1:0] at_split;

  always_ff @(posedge clk) begin
    for (int j = 0; j < NIV; j++) begin
      before_split[j] <= out_of_order && COUNT_W'(j) < below_total;
      at_split[j]     <= out_of_order && COUNT_W'(j) == below_total && (merged || inserted);
    end
    shift <= in_order ? SHIFT_W'(take_total) + 1'b1
           : merged ? SHIFT_W'(take_total - below_total)
           : inserted ? '0 : SHIFT_W'(1);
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
  entry_t             new_entry;
  logic [COUNT_W-1:0] count_new;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NIV; i++) begin
      ahead_low[i]  <= RANK_W'($countones(ranked_ahead[i][HALF-1:0] & survive[HALF-1:0]));
      ahead_high[i] <= RANK_W'($countones(ranked_ahead[i][NIV-1:HALF] & survive[NIV-1:HALF]));
      rank_new[i]   <= survive[i] ? ahead_low[i] + ahead_high[i] + RANK_W'(has_new) : '0;
      for (int b = 0; b < SACK_MAX; b++)
        sack_pick[b][i] <= survive[i] && ahead_low[i] + ahead_high[i] + RANK_W'(has_new) == RANK_W'(b);
    end
    new_entry.start  <= rcv_nxt + 32'(new_start_offset);
    new_entry.length <= 17'(new_end_offset - new_start_offset);
    new_entry.rank   <= '0;
    new_entry.valid  <= 1'b1;
    count_new        <= COUNT_W'($countones(survive));
  end

  // COMPACTION
  // One logarithmic shifter moves the whole list, so the output positions
  // share its stages. The surviving entries are copied into a local register
  // first, which keeps the long route from the state register and the
  // survivor gate out of the shifter's cycle.
  localparam int SPAN = 2*NIV + 2;

  logic [31:0] survivor_start  [NIV];
  logic [16:0] survivor_length [NIV];
  entry_t      kept     [NIV];
  entry_t      extended [SPAN];
  entry_t      stage    [SHIFT_W+1][SPAN];
  entry_t      shifted  [NIV];

  always_ff @(posedge clk)
    for (int i = 0; i < NIV; i++) begin
      survivor_start[i]  <= survive[i] ? list[i].start : '0;
      survivor_length[i] <= survive[i] ? list[i].length : '0;
    end

  always_comb begin
    for (int i = 0; i < NIV; i++) begin
      kept[i].start  = survivor_start[i];
      kept[i].length = survivor_length[i];
      kept[i].rank   = rank_new[i];
      kept[i].valid  = survive[i];
    end
    for (int k = 0; k < SPAN; k++) extended[k] = '0;
    for (int k = 1; k <= NIV; k++) extended[k] = kept[k-1];

    stage[0] = extended;
    for (int b = 0; b < SHIFT_W; b++)
      for (int k = 0; k < SPAN; k++)
        stage[b+1][k] = !shift[b] ? stage[b][k] : k + (1 << b) < SPAN ? stage[b][k + (1 << b)] : '0;
  end

  always_ff @(posedge clk)
    for (int j = 0; j < NIV; j++) shifted[j] <= stage[SHIFT_W][j];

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
      automatic entry_t chosen;
      if (before_split[j])  chosen = kept[j];
      else if (at_split[j]) chosen = new_entry;
      else                  chosen = shifted[j];
      new_list[j] = clear ? '0 : '{spare: '0, valid: chosen.valid, rank: chosen.rank,
                                   length: chosen.length, start: chosen.start};
    end
    for (int b = 0; b < SACK_MAX; b++)
      sack[b] = 3'(b) < blocks ? '{left: sack_left[b], right: sack_left[b] + 32'(sack_length[b])}
                               : '0;
  end

endmodule

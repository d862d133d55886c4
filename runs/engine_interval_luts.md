# Interval unit, LUT reduction

The WAN variant did not fit the device, and its interval unit (`engine_intervals`,
sixteen entries) was the largest part of each group engine. We rewrote the unit so
that it gives the same results with less logic. The list format, the RAM words and
the slot schedule of the specification are unchanged. Inside the slot, one output
of the unit (`drain_end`) now settles a step later, in step 6, which the receive
engine still takes in time.

## Results

Each group engine was synthesized alone (`engine-synth`), and its LUT sites were
counted with `tools/unit_usage.py --depth 2` (LUT4 one, CCU2C two, TRELLIS_DPR16X4
four). Before is the RTL ahead of this change, after is the RTL with it.

| Variant | Interval unit before | after | Engine before | after | EBR before | after |
|---|---|---|---|---|---|---|
| WAN | 7,980 | 4,407 | 19,605 | 16,750 | 42 | 40 |
| storage | 1,765 | 1,098 | 10,268 | 9,749 | 72 | 70 |

The script names each LUT after the net it drives. The choice of the new list
(800 sites in WAN, 200 in storage) and the register of `kept_last` (19 and 17) now
carry names of the receive engine, so the first two columns overstate the cut.
Counted with them, the WAN unit goes from 7,980 to 5,226 sites (35% less) and the
storage unit from 1,765 to 1,315. The whole WAN engine is 2,855 sites smaller,
which is 36% of the former unit. Both engines lose flip-flops (WAN 11,767 to
11,338, storage 7,235 to 7,120).

The interval RAM stores the same data bits an address before and after (1,056 in
WAN, 260 in storage). Yosys packs them into 30 EBRs instead of 32, with fewer
unused lanes. We did not look further into its packing choice.

## Changes

The table gives the WAN unit and engine totals after each change, from the same
yosys command on a scratch copy of the unit (runs ilut-1 to ilut-7). From ilut-4
on, the unit column leaves out the choice of the new list, as explained above. The
figures include synthesis noise of a few tens of sites.

| Run | Change | Unit | Engine |
|---|---|---|---|
| base | RTL before the change | 7,980 | 19,605 |
| ilut-1 | rank compare for one triangle of entry pairs, SACK picks of ranks 2 and 3 from the new ranks | 7,497 | 19,163 |
| ilut-2 | compares written as less-than, taken entries are the merging ones, drain and merged end from one flag, one order shift for all survivors | 6,370 | 17,984 |
| ilut-3 | `kept_last` from the receive engine, four compares an entry instead of six | 5,922 | 17,474 |
| ilut-4 | rank, order and valid fields of the new list without a choice, list clear folded into the registers, picks of ranks 0 and 1 from the count halves, survivors and rcv_nxt held locally | 4,944 | 17,396 |
| ilut-5 | SACK selectors take 17-bit offsets, edges added to rcv_nxt at the output | 4,819 | 17,187 |
| ilut-6 | first SACK selector also takes the merged bounds, in step 5 | 4,478 | 16,753 |
| ilut-7 | start offset of 16 bits, the final RTL | 4,407 | 16,750 |

- Rank order. Valid entries hold distinct ranks, so `rank_below` compares each
  pair once (120 four-bit compares instead of 256), and the other half of
  `ranked_ahead` is its complement. It is read only where both entries survive.
- Compares. Yosys builds `a < b` as a bare carry chain (8 CCU2C and one LUT for
  17 bits), but `a <= b` and `a > b` take 12 or 13 more LUTs each. Every compare is
  now written as a less-than. The other engine units were not checked for this.
- Shared flags. With kept_start zero in order, the merging entries are the ones
  taken, so `take`, `take_count` and `drained_end` are gone. The entry that
  drains and the one that ends a merge are picked by one flag. Entries below the
  new range are exactly the lowest orders, so each survivor's order moves by one
  shift common to the list, or not at all.
- Bounds. In order, kept_end equals keep_length (under 2,048), so the start
  bound needs no choice. Against kept_last (kept_end - 1) one compare gives both
  the end of the merged range and a covering entry, and the head of the merge is
  taken with start at or before kept_start. An entry that starts at kept_start
  or ends at kept_end is the only one that merges on that side, because entries
  never touch, so the merged range is the same. Each entry now has four
  comparators: start against kept_end and kept_start, end against the end bound
  and kept_start.
- New list. Ranks and orders are zero for an index without a valid entry, and a
  cleared list clears the survivor and target registers, so only start and length
  need a choice (one LUT a bit). A cleared list also has zero ranks for the SACK
  picks of ranks 2 and 3. No ACK is made for such a request (ECC failure,
  install, remove, failing walk step), so no ACK changes.
- SACK. The picks of ranks 0 and 1 come from the two halves of the rank count
  and are registered, so no step strobe sits in front of a selector. The
  selectors take the start and end offsets (17 bits each) instead of the start and
  length (49 bits), and the block edges are rcv_nxt plus the offsets. A rank
  without an entry selects nothing, and the blocks beyond `blocks` stay zero.
- Merged bounds. In step 5 the first selector takes the start of the head entry
  and the end of the tail entry, which removes two 17-bit AND-OR trees. The
  merged offsets and `drain_end` are registered in step 5 and valid from step 6.
  In the receive engine `drain_end` then reaches `delta` in step 7, `rcv_final`
  in step 8 and `window_shifted` in step 9, which the ACK request and the
  write-back take at the end of step 9 and step 8, so that path has no step to
  spare.
- Start offset. An entry starts less than RING bytes beyond rcv_nxt, so its start
  offset has a zero top bit.

These rules rely on the list being valid as the specification defines it
(section Out-of-order interval unit): ranks and orders that number the valid
entries from 0, orders that follow the start offsets, entries that never touch,
all within the ring reach. A list that breaks them
(three or more flipped bits that SECDED misses) can now give other ranks, orders
or SACK blocks than before. Neither design checks the rules.

## Checks

| Check | Command | Result |
|---|---|---|
| engine cases, WAN | `make -C tb/engine VARIANT=wan test` | 13 passed |
| engine cases, storage | `make -C tb/engine VARIANT=storage test` | 13 passed |
| top-level scenarios, WAN | `make test-top-variant VARIANT=wan` | 20 passed, 0 listed misses |
| top-level scenarios, storage | `make test-top-variant VARIANT=storage` | 20 passed, 0 listed misses |
| engine synthesis | `make -f rtl/engine/engine.mk engine-synth VARIANT=... ENGINE_BUILD=build/...` | both variants build |
| lint of the engine | `verilator --lint-only -Wall` with `rtl/engine/lint.vlt`, top `group_engine` | no new warning in the two changed files |

The top-level runs used `TOP_TB_JOBS=1` or `2`, which only sets the compile jobs.

Besides the committed cases, we ran three scratch cases of boundary traffic on
four connections (segments that start or end on an earlier edge or one byte
beside it, full lists, exact covers) through `tb/engine/run_cases.py` in both
variants. They passed and are not committed. By the model, seed 1 has 151
covered ranges (28 with a shared edge), 200 arrivals at a full list without a
merge and 33 touching merges in WAN.

The checks fail on these faults, each in a scratch copy of the unit:

| Fault | Cases failed (WAN, 13 committed and 3 scratch) |
|---|---|
| covering entry compared with kept_end instead of kept_last | 7 of 16, among them out_of_order_merge, evict_full_list, random and the scratch cases |
| `drain_end` delayed by one more step | 11 of 16 |
| merged bounds taken in step 6 | 10 of 14 (one scratch case run) |
| start offset cast to 17 bits before the subtraction (a slip while writing ilut-7) | 4 of 13 and 3 of 3 |

## Timing

We placed and routed the final WAN engine out of context with `eng_clk` at
120 MHz on two seeds side by side (run `engine-ooc wan` seeds 1 and 2,
nextpnr-ecp5 0.11.1, router1):

```
make -f rtl/engine/engine.mk engine-synth VARIANT=wan ENGINE_BUILD=build/final
make -f rtl/engine/engine.mk engine-ooc VARIANT=wan SEED=1 ENGINE_BUILD=build/final
make -f rtl/engine/engine.mk engine-ooc VARIANT=wan SEED=2 ENGINE_BUILD=build/final
```

| Seed | Fmax before (72a8e5c) | after | Worst path after |
|---|---|---|---|
| 1 | 132.96 MHz, met | 130.06 MHz, met | lookup `stash_match` to `hit_conn`, 7.69 ns (5.57 ns routing) |
| 2 | 109.11 MHz, missed | 127.58 MHz, met | lookup `held_tuple` to `table_match`, 7.84 ns (6.54 ns routing) |

Both seeds meet 120 MHz, which no earlier WAN run of the out-of-context record
did. Seed 1 is 2.9 MHz below its earlier figure, on a lookup path that this change
did not touch. The placement estimates were 115.9 and 106.3 MHz, and routing took
about 20 and 12 minutes with other runs on the machine. nextpnr counts 17,448 TRELLIS_COMB and
11,338 TRELLIS_FF for the engine.

```
Info: Max frequency for clock 'clk': 130.06 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 127.58 MHz (PASS at 120.00 MHz)
```

Seeds 3 and 4 were run afterwards, also side by side, on a netlist synthesized
again from the same RTL after comment edits (the same cell counts):

| Seed | Fmax after | Worst path after |
|---|---|---|
| 3 | 132.07 MHz, met | `request_kind` to the forwarding match `state.forward`, 7.57 ns (6.10 ns routing) |
| 4 | 130.31 MHz, met | lookup `table_match` to `hit_conn`, 7.67 ns (5.44 ns routing) |

No worst path of the four seeds lies in the interval unit. Hold time is not
reported by these runs.

The first attempt at seed 3 failed: the sources were newer than the netlist, so
the two `engine-ooc` calls started side by side each ran yosys on the same
output file, and nextpnr of seed 3 read it half written (`Failed to parse JSON
file`). Running `engine-synth` first avoids this.

## Not checked

- The intermediate runs ilut-1 to ilut-6 were run by the engine cases in WAN, not
  all of them in storage or by the top-level testbench. The final RTL passed all
  checks in the table above, and only its comments changed afterwards.
- The out-of-context run of the storage engine was not repeated.

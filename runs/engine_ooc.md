# Group engine, out-of-context timing

We synthesize `group_engine` alone in each variant and place and route it out of
context with `eng_clk` at 120 MHz, a third above its 90 MHz. Commands (run name
`engine-ooc VARIANT seed N`, two seeds side by side):

```
make -f rtl/engine/engine.mk engine-synth VARIANT=wan
make -f rtl/engine/engine.mk engine-ooc VARIANT=wan SEED=N
```

The first runs yosys `read_slang` and `synth_ecp5 -nowidelut`, the second
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120
--placer static` with the default router (router1). The runs below called the
same nextpnr command by hand with the log and report in a folder per run.
Fmax is the routed figure, and "placed" marks the estimate after placement
where routing was stopped.

## Results of the last run

Run r9 was synthesized shortly before the engine RTL of commit 34ea38c was committed. Whether that netlist and the commit are identical was not checked.

| Variant | Seed | Fmax (MHz) | Result |
|---|---|---|---|
| storage | 1 | 139.18 | met |
| WAN | 1 | 111.32 | missed |
| WAN | 2 | 127.18 | met |

The storage variant meets 120 MHz on its one routed seed, and the WAN variant
on one seed of two, so the WAN target is not met. A further run, r10, which
registers the verdict decision one step earlier, reached 126.82 MHz (storage)
and 114.05 / 120.71 MHz (WAN). It did not improve on r9 and was not committed.
Every r10 worst path is at least 70% routing, and both WAN seeds end on the
SACK selector. The next step is one selector per SACK block (about 1,100 more
LUTs) or its AND-OR split over two steps.

The run before it, r8, differed only in the shifter input (see below):

| Variant | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|
| storage | 1 | 130.77 | `update_kind` to `slot_write_data` through `install_ok`, 7.65 ns |
| storage | 2 | 133.10 | `table_match` to `hit_conn` (slot index AND-OR), 7.51 ns |
| storage | 3 | 137.67 | hash RAM output to `tuple_ways`, 7.26 ns (4.26 ns clock-to-output) |
| WAN | 1 | 119.79 | `ram_intervals` to `shifted[0]` through the shifter, 8.35 ns (3.62 ns first route) |
| WAN | 2 | 126.14 | `token[21]` (step 8) to `sack_left[0]` through the SACK selector, 7.93 ns |
| WAN | 3 | stopped | placement estimate 79.96 MHz, stopped in routing to free a core for r9 |

From the r8 WAN seed 2 log (net names cut short):

```
Info:   clk-to-q  0.40  0.40 Source token_TRELLIS_FF_Q.Q
Info:    routing  2.04  2.43 Net token[21] (60,56) -> (53,31)
Info:      logic  0.18  2.61 Source receive.intervals.sack_pick[0]_LUT4_D_3.F
Info:    routing  1.93  4.54 Net receive.intervals.sack_pick[0]_LUT4_D_1_Z_LUT4_C_Z_LUT4_D_Z
  ... three more LUTs, 1.19 ns of routing ...
Info:    routing  1.48  7.93 Net receive.intervals.sack_pick[0]_LUT4_D_1_Z_LUT4_D_Z_LUT4_D_Z
Info:      setup  0.00  7.93 Source receive.intervals.sack_left[0]_TRELLIS_FF_Q_43.M
Info: 1.29 ns logic, 6.63 ns routing
Info: Max frequency for clock 'clk': 126.14 MHz (PASS at 120.00 MHz)
```

Every worst path after r6 is more than three quarters routing, except the
RAM clock-to-output path. The placement estimate varies widely between seeds
in WAN (r8: 100.9, 102.9 and 80.0 MHz), so a seed that meets 120 MHz here is
not a margin for the full design. Routing is slow in both variants: router1
needed 25 to 60 minutes a seed with three or four runs on the machine, most of
it on the last few thousand congested arcs. nextpnr exits with status 1 when a
clock misses its target (r8 WAN seed 1), so `make engine-ooc` fails then. The
make target itself was run for r8 storage seed 3.

## Resources

The counts are from the yosys `stat` of the last netlist. nextpnr reports
TRELLIS_COMB, which is LUT4 plus two per CCU2C plus the distributed RAM cells.

| Variant | LUT4 | CCU2C | TRELLIS_FF | DP16KD | distributed RAM |
|---|---|---|---|---|---|
| storage | 10,344 | 599 | 8,295 | 68 | 34 TRELLIS_DPR16X4 (neighbor table) |
| WAN | 21,112 | 1,252 | 14,481 | 38 | 34 TRELLIS_DPR16X4 |

The block RAMs differ from the architecture's memory table (72 storage, 42 WAN
per engine) by four. The interval entries have ten spare bits that are always
written as zero, and check bit 6 covers only data bits 57 to 63, which are
spare, so it is zero too. Yosys removes those 11 constant lanes of every entry,
which leaves 61 of 72 bits an entry stored: 2,048 x 244 bits in 28 EBR of
2,048 x 9 for storage, 512 x 976 bits in 28 EBR of 512 x 36 for WAN. Hash tables
(24 and 6) and contexts (16 and 4) match the table. The WAN hash tables are
512 x 108 bits each, one way a row, in three EBR each, so each has one read
port and the four ways are read in four cycles, not two. Reading them on both
ports of a true dual-port RAM would need 1,024 x 18 blocks, 12 EBR instead of 6.

The requirements estimate 10,300 LUTs for one engine (3,600 + 10,000 + 7,000
for two). The storage engine takes 11,746 LUT4s in nextpnr's count (logic,
carry and RAM), 14 % over that estimate. The WAN engine takes 23,820 LUT4s in the same count, so two
WAN engines and the 31,900-LUT shell of the estimate come to about 79,500 of
83,640 (95 %), which is too full to place the whole design with
margin. The largest WAN parts are the eighteen SECDED decoders and encoders
and the list compaction (a five-stage shifter of 16 entries of 54 bits). We
have not cut them further, and this is a known issue for the integration.

## What changed between runs

| Run | Change | WAN Fmax (MHz) | Storage Fmax (MHz) |
|---|---|---|---|
| r1 | First complete RTL | 53.5 / 50.3 placed, routing stopped | not run |
| r2 | CRC as an XOR matrix, lookup tuple and arbiter choice registered, AND-OR encoders, forwarding match a cycle ahead, shared comparators | 70.8 placed (seed 1), 81.3 placed (seed 2, router2 did not converge) | 94.77 (seed 1) |
| r3 | Update registers load every cycle, forwarding inside the correction register, read outputs from the held state, two SACK selectors, one logarithmic shifter | 92.29 / 91.44 | - |
| r4 | Round robin rotated in four bits | - | 101.83 (seed 1) |
| r5 | Thermometer counts, rank sum over two steps with registered SACK picks, RCV.NXT advance registered, ECC flags per word, ACK decision and change kind registered, sequence sums moved ahead of the update | 106.61 / 107.75 | - |
| r6 | Hash RAM output registered before the tuple way select | - | 126.01 (seed 1) |
| r8 | Install flag registered at the grant and the CRC taken from the event alone, new-list choice from registered one-hot masks, list clear registered | 119.79 / 126.14 | 130.77 / 133.10 / 137.67 |
| r9 | Surviving entries copied into a local register ahead of the shifter | 111.32 / 127.18 | 139.18 |

Run r7 (storage, r6 plus the install flag) was stopped when r8 superseded it.
Fmax values separated by a slash are seeds 1, 2 and 3.

- r1. The first WAN netlist had 24,879 LUT4s and 16,451 flip-flops. Placement
  estimated 53 MHz, and router1 had 41,000 arcs left after 20 minutes and made
  little progress, so both seeds were stopped. `ltp` on a generic netlist
  showed a 23-LUT chain from the bit-serial `tuple_crc` to the bucket register.
- r2. With the CRC built from XOR columns and the other cones shortened,
  storage routed at 94.77 MHz. Its worst path was the arbiter's
  `(last_served + offset) % 5`, which yosys built in 32-bit arithmetic
  (10.55 ns, 7.53 of it routing). The WAN router2 run did not converge, and its
  congestion map put the token enables and the forwarding select, each with a
  fanout above 1,000, at the top.
- r3. Registers on the update path now load every cycle, because their
  inputs are steady for the whole slot, so only pulses, counters and the
  ack_full sample use the step strobes. This removed the wide enable nets and
  2,800 flip-flops. The worst paths were the SACK selector behind `survive`
  (10.84 ns, 9.18 routing) and again the arbiter.
- r4, r6. The storage worst path moved to the hash RAM: its clock-to-output
  is 4.26 ns, and the tuple read had a way select behind it. The table output
  is now registered as read and the way chosen a cycle later.
- r5. The WAN worst paths became the final choice of the new list (split
  compare, three-way mux, list clear) into the write-back register and the
  list clear decoded from the request kind (9.38 and 9.28 ns). Both now come
  from registers.
- r8. WAN seed 1 missed by 15 ps on the route from the state register
  (placed beside the decoders) into the shifter and its survivor gate. r9
  registers the surviving entries' start and length locally, one step
  before the shifter, at the cost of 784 flip-flops in WAN.

The slot schedule is the same in every run: verdict and trace 19 cycles after
the grant in storage and 22 in WAN. From r3 on the ACK request follows the
verdict by one cycle (two SACK selectors over two steps), before that it left
with it.

The storage RTL of r3 and later passed a scratch smoke run after each change
(random traffic on two connections against a direct model of the rules, with
bit flips and ack_full toggling). The WAN variant had that smoke run on the r1 RTL only. The r9 RTL
passes all twelve cases of the engine unit testbench (`tb/engine`) in both
variants.

## Not checked

- Hold time is not reported by these out-of-context runs.
- The third seed of each variant was run through the make target (see the
  table). A fourth seed was not run.
- The block RAM output register (OUTREG) is not used, because yosys does not
  infer it. Each RAM output goes straight to a flip-flop instead.

## Interval list kept by index (commit fe882e9)

The interval entries now keep their index and carry an order field, so the list
compaction shifter and its 3:1 output choice are gone. We synthesized
`group_engine` alone before and after the change (yosys `read_slang` and
`synth_ecp5 -nowidelut`, the same command as `engine-synth`), and counted LUT
sites with `tools/unit_usage.py` (LUT4 one, CCU2C two, DPR16X4 four):

| Variant | Before | After | Interval unit before | after |
|---|---|---|---|---|
| storage | 11,724 | 11,395 | | |
| WAN | 23,735 | 20,856 | 9,763 | 7,998 |

The largest WAN parts after the change are the sixteen SECDED decoders with the
forwarding choice and the encoders (about 6,300 sites together), the SACK
selector (about 1,400), the rank counting (about 1,500) and the per-entry
comparators. These engines have not been placed and routed out of context since
the change, so the Fmax figures above are those of the shifter design.

## After the list was kept by index

`make -f rtl/engine/engine.mk engine-ooc VARIANT=... SEED=n` on clean worktrees,
nextpnr-ecp5 0.11.1 with the default router:

| Commit | Variant | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| aa932c9 | storage | 1 | 128.57, met | lookup `table_match` to the connection match, 7.03 ns of logic and routing to `match_conn` |
| aa932c9 | WAN | 1 | 114.48, missed | `merge[3]` through the merge decision into the removed-entry count, 8.73 ns (6.72 ns routing) |
| 72a8e5c | WAN | 1 | 132.96, met | lookup `table_match` to `hit_conn`, 7.52 ns (5.36 ns routing) |
| 72a8e5c | WAN | 2 | 109.11, missed | `request_kind` to the interval RAM's output capture, 9.16 ns (7.51 ns routing); its placement was estimated at 82.8 MHz |

Commit 72a8e5c counts the taken and merged entries apart, straight from the compare
flags, which took the merge decision out of the adder trees and moved the WAN worst
path of seed 1 back to the lookup. Seed 2 placed badly and missed on a path that is
three quarters routing, so the WAN engine meets 120 MHz on one seed of two, as before
the change.

## Commit ff0286f, both engine changes together

The shared SECDED decoders (614348d) and the smaller interval unit (ff0286f) were
each timed on their own (runs/engine_ecc_share.md, runs/engine_interval_luts.md).
The engine with both was synthesized alone (`make -f rtl/engine/engine.mk
engine-synth`, the RTL of ff0286f) and placed and routed out of context at
120 MHz with the same nextpnr options as `engine-ooc`, seeds side by side:

| Variant | LUT4 | CCU2C | FF | EBR | LUT sites |
|---|---|---|---|---|---|
| storage | 8,163 | 683 | 7,126 | 72 | 9,529 |
| WAN | 11,010 | 1,312 | 12,790 | 50 | 13,634 |

| Variant | Seed | Estimate after placement (MHz) | Routed Fmax (MHz) | Worst path |
|---|---|---|---|---|
| WAN | 1 | 122.84 | 137.65, met | `writeback_context` to the context RAM's write data, 7.26 ns (5.48 ns routing) |
| WAN | 2 | 118.93 | 133.24, met | lookup `table_match` to `hit_conn`, 7.51 ns (5.35 ns routing) |
| storage | 1 | 121.89 | 134.99, met | `writeback_intervals` through the SECDED encoder to the interval RAM's write data (1.65 ns logic, 5.75 ns routing) |

A separate review of the WAN schedule routed the same RTL on seeds 1 and 2 and
got the same two figures. The WAN engine is 7,441 LUT sites smaller than at
314d64c (21,075), the storage engine 1,919 (11,448), and both meet 120 MHz on
every seed run. Only the storage engine's first seed was run.

## Two-cycle storage lookup and the shared stash compare

The storage lookup now reads and compares its buckets over two cycles with four
comparators, as the WAN lookup does, and both variants compare the stash four
entries a cycle in the same two cycles, with the tuple read served from a copy of
the stash in distributed RAM. Each engine was synthesized alone
(`make -f rtl/engine/engine.mk engine-ooc VARIANT=<v> SEED=1 ENGINE_BUILD=<dir>`),
first with the two-cycle bucket compare only (run `eng-s`), then with the stash
change as well (runs `eng-s2`, `eng-w2`). LUT sites are counted from the netlist
with `tools/unit_usage.py --top group_engine`, TRELLIS_COMB and FF after packing
by nextpnr.

| Run | Variant | Lookup LUT sites | Engine TRELLIS_COMB | FF | Routed Fmax, seed 1 (MHz) |
|---|---|---|---|---|---|
| full design, ff0286f | storage | 3,848 (one-cycle bucket) | | | |
| eng-s | storage | 3,095 | 9,093 | 6,547 | 136.18, met |
| eng-s2 | storage | 2,544 | 8,565 | 6,547 | 135.45, met |
| full design, ff0286f | WAN | 2,975 | | | |
| eng-w2 | WAN | 2,386 | 13,654 | 12,790 | 128.11, met |

The placer estimated 127.3 MHz (eng-s2) and 111.4 MHz (eng-w2) before routing.
Only seed 1 was run for each.

## Stash tuples in distributed RAM only

Commit 02a1512 keeps the stash tuples in two distributed-RAM copies that are
compared two entries a cycle over four cycles, plus a third copy for the tuple
read, with only the valid bits and indexes in flops. Same commands as above.
Runs `eng-s3` and `eng-w3` read the RAMs from a pair address decoded from the
slot tokens; runs `eng-s4` and `eng-w4` from a registered pair address, as
committed.

| Run | Variant | Lookup LUT sites | Engine TRELLIS_COMB | FF | Routed Fmax, seed 1 (MHz) |
|---|---|---|---|---|---|
| eng-s3 | storage | 2,094 | 8,194 | 5,779 | 135.76, met |
| eng-w3 | WAN | 1,986 | 13,363 | 12,022 | 117.54, missed |
| eng-s4 | storage | 2,099 | 8,228 | 5,785 | 128.16, met |
| eng-w4 | WAN | 1,962 | 13,329 | 12,028 | 137.36, met |

The worst path of eng-w3 ran from a slot token through the pair decode into
the address of 24 RAM cells and through the 96-bit compare (8.51 ns, 1.39 ns
and 1.17 ns of it the first two routes). The registered address removes the
decode and the first route from that path.

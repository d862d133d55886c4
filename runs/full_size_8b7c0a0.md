# Full-size runs of commit 8b7c0a0

Commit 8b7c0a0 adds two changes to 54fbb45: the stash compared four entries a
cycle with its tuples read from a copy in distributed RAM (4643850), and the
debug read result held beside each engine (8cb74ec). We synthesized and packed
both variants and placed and routed the storage variant on seeds 1 to 4 with
`PNR_THREADS=2 bash flow/pnr.sh storage <seed>`, and on seed 5 with the heap
placer (`RUN_TAG=-heap PLACER_ARGS="--placer heap --placer-heap-beta 0.8"`),
side by side. The WAN variant was placed once with the heap placer without a
cell placement limit (`--placer heap --placer-heap-cell-placement-timeout 0`),
seed 3. No run routed.

## Resources after packing

| Resource | Storage 8b7c0a0 | Storage 54fbb45 | WAN 8b7c0a0 | WAN 54fbb45 |
|---|---|---|---|---|
| Total LUT4s before packing | 59,766 (71%) | 60,815 | 70,931 (84%) | 72,009 |
| logic LUTs | 43,322 | 44,689 | 51,951 | 53,331 |
| TRELLIS_COMB after packing | 63,032 (75%) | 64,069 | 74,809 (89%) | 75,879 |
| TRELLIS_FF | 50,443 (60%) | 49,991 | 64,485 (77%) | 63,283 |
| TRELLIS_RAMW | 1,054 | 1,006 | 1,054 | 1,006 |
| DP16KD | 180 | 180 | 136 | 136 |

The flip-flops grow by the debug read copies (452 storage, 1,202 WAN).

## Storage, static placer, seeds 1 to 4

| Seed | Wirelength before routing | router2 overused wires by pass | Least |
|---|---|---|---|
| 1 | 551 k | 95,398, 60,365, 40,536, 29,037, 23,388, 19,852, 17,477, 16,364, 15,669, 15,324, 14,978, 15,084, then rising to 20,184 | 14,978 (11) |
| 2 | 553 k | 95,502, 59,713, 40,400, 29,547, 23,282, 19,541, 17,358, 16,079, 15,464, 15,099, 14,773, 14,762, then rising to 20,067 | 14,762 (12) |
| 3 | 564 k | 96,105, 61,381, 42,506, 31,721, 25,804, 22,155, 20,093, 18,753, 18,247, 18,244, 18,078, then rising to 23,403 | 18,078 (11) |
| 4 | 560 k | 95,450, 61,091, 41,998, 31,996, 26,256, 23,699, 22,203, 21,527, 21,316, then rising to 23,709 | 21,316 (9) |

The least overuse fell again, from 23,138 to 14,762, and each seed again rose
after its least. All four were stopped.

Placer estimates in MHz (no routed figures):

| Seed | eng_clk (90) | tx_clk (125) | sdram_clk (125) | host_clk (150) | slowest rgmii_rxc (125) |
|---|---|---|---|---|---|
| 1 | 57.9 | 118.4 | 79.8 | 92.2 | 120.6 |
| 2 | 65.1 | 95.3 | 79.4 | 91.6 | 88.6 |
| 3 | 58.7 | 112.6 | 83.5 | 96.8 | 88.9 |
| 4 | 52.4 | 111.8 | 75.0 | 87.3 | 97.5 |

A placement-only run of seed 1 (`--no-route --report`) wrote no paths to its
report, so the paths behind the eng_clk estimate are still unknown.

## Where the overuse sits

The six hottest blocks of 8 x 8 tiles in the congestion map of seed 2, pass 12
(29,708 overused wire crossings in all), each hold 960 to 1,330 overused wires,
and in each the lookup of one group has most of the cells (500 to 750 of the
block's cells). Reading the group A lookup's cells back by name:

| Part | Cells |
|---|---|
| stash flops | 864 FF |
| four shared stash comparators with their 2:1 selection | 824 |
| stash copy for the tuple read | 336, 24 RAMW |
| four table comparators | 469 |
| row registers | 388 FF |
| bucket CRC | 313 |
| match index AND-OR | 248 |

The stash still holds about half of the lookup. Sharing the comparators saved
the 8:1 read multiplexer but not comparator LUTs, since each shared comparator
needs a 2:1 selection on every bit.

![Storage 8b7c0a0 seed 2 placement](full_size_8b7c0a0_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus.

## Storage, heap placer, seed 5

The heap placer with a density limit of 0.8 (`--placer heap --placer-heap-beta
0.8`) ended at a wirelength of 595 k, more than the static placer's, and router2
went 96,486, 61,700, 42,267, 31,442, 25,792, 22,385, 20,545, 19,616, 19,192, then
19,445. Its least overuse (19,192) is worse than that of the two better static
seeds, so the lower density limit did not spread the lookup enough to help. The
run was stopped after pass 10.

## WAN, heap placer, seed 3

With no limit on the attempts per cell, the heap placer printed its initial
placement and then nothing for 43 minutes of its main analytical placer, which
begins with a legalisation, and it was stopped. With the default limit it had
failed at once on the ff0286f netlist (runs/full_size_54fbb45.md).

## What failed and what limits it

- Storage does not route on any of five seeds. The least overuse is now 14,762,
  and the lookup of each group is still the densest wiring, half of it the stash.
- WAN was not placed. At 89% neither placer finished legalisation.
- Next: keep the stash tuples in distributed RAM only, compared two entries a
  cycle over four cycles, which removes the 864 stash flops and the 2:1
  selection from every comparator.

# Full-size runs of commit 54fbb45

Commit 54fbb45 reads the storage hash buckets over two cycles with four
comparators, as the WAN lookup does, and sends each ACK request to the ports as
two 256-bit words instead of one 511-bit bus. We synthesized and packed both
variants (`make synth`, `make pack`), placed and routed the storage variant on
seeds 1 to 4 and the WAN variant on seeds 1 and 2, all side by side, with
`PNR_THREADS=2 bash flow/pnr.sh <variant> <seed>` (nextpnr-ecp5 0.11.1, static
placer, router2, the committed LPF, no allow-fail option, no floorplan regions).
No storage seed routed, and neither WAN seed finished placement.

## Resources after packing

| Resource | Storage 54fbb45 | Storage ff0286f | WAN 54fbb45 | WAN ff0286f | Device |
|---|---|---|---|---|---|
| Total LUT4s before packing | 60,815 (72%) | 64,147 | 72,009 (86%) | 73,096 | 83,640 |
| logic LUTs | 44,689 | 48,009 | 53,331 | 54,430 | |
| carry LUTs | 10,090 | 10,102 | 12,642 | 12,630 | |
| TRELLIS_COMB after packing | 64,069 (76%) | 67,409 | 75,879 (90%) | 76,966 | 83,640 |
| TRELLIS_FF | 49,991 (59%) | 52,675 | 63,283 (75%) | 64,661 | 83,640 |
| DP16KD | 180 | 180 | 136 | 136 | 208 |
| TRELLIS_RAMW | 1,006 | | 1,006 | | 10,455 |
| EHXPLLL | 4 | 4 | 4 | 4 | 4 |
| TRELLIS_IO, IOLOGIC, SIOLOGIC | 185, 114, 52 | 185, 114, 52 | 185, 114, 52 | 185, 114, 52 | 365, 224, 141 |

The two-cycle bucket compare took about 2,200 LUT sites out of the storage
variant, and the word-wide ACK bus about 1,100 out of each variant (the
schedulers keep one word register and lose their write multiplexer).

## Storage, seeds 1 to 4

| Seed | Wirelength before routing | router2 overused wires by pass | Least |
|---|---|---|---|
| 1 | 586 k | 100,242, 65,412, 46,135, 34,969, 29,937, 26,912, 25,429, 24,692, 24,675, 25,517, 26,211 | 24,675 (9) |
| 2 | 579 k | 100,587, 64,448, 45,400, 34,996, 30,074, 27,182, 25,671, 25,131, 24,770, 25,143, 26,103 | 24,770 (9) |
| 3 | 567 k | 98,882, 63,810, 44,185, 34,017, 28,925, 26,483, 25,220, 24,663, 25,102 | 24,663 (8) |
| 4 | 557 k | 98,053, 63,212, 44,274, 33,725, 28,508, 25,367, 23,797, 23,138, 23,308, 23,757, 24,208 | 23,138 (8) |

All four were stopped once the overuse had risen for two or three passes. The
least overuse fell from 38,569 (ff0286f) to 23,138, but each seed levels off
and rises again as before.

The placer's estimates (no run routed, so there are no routed or hold figures):

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| eng_clk | 90 | 56.7 | 58.5 | 55.3 | 51.8 |
| tx_clk | 125 | 116.8 | 93.7 | 96.0 | 87.2 |
| sdram_clk | 125 | 75.3 | 72.0 | 70.2 | 82.3 |
| host_clk | 150 | 91.8 | 86.9 | 72.6 | 86.9 |

## Where the overuse sits

The congestion map of seed 4, pass 9, summed over blocks of 8 x 8 tiles, has two
hot areas and a milder third (up to 2,117 overused wires a block):

| Region (tiles) | Cells | Of which |
|---|---|---|
| x 64 to 87, y 64 to 87 | 6,008 | 3,737 group B lookup, 1,000 port frame stores |
| x 8 to 31, y 48 to 63 | 4,087 | 3,321 group A lookup |
| x 48 to 63, y 8 to 31 | 4,101 | 825 group A receive, 1,181 ACK builders, 671 ACK schedulers |

Reading the lookup's cells back by name, about half belong to the stash: 864
flops, 925 cells of the eight 96-bit stash comparators and 767 of the 8:1
multiplexer that reads a stash tuple for a credit or sweep ACK. Those all hang
on the same stash flops, next to the four table comparators and the CRC tree.
Commit 4643850 shares four comparators over the two row cycles for the stash
too and reads stash tuples from a copy in distributed RAM.

![Storage 54fbb45 seed 4 placement](full_size_54fbb45_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus.

## WAN, seeds 1 and 2

At 90% of the LUT positions (75,879 TRELLIS_COMB) the static placer's strict
legalisation of 91,206 cells again did not end. Both seeds entered it about nine
minutes after their start and were stopped 56 minutes later. A heap placement of the ff0286f netlist
(`--placer heap --placer-heap-beta 0.95`) stopped at once with no legal place
for a flip-flop of the receive engine after 10,001 attempts. The WAN netlist
has 1,777 control sets (clock, LSR and clock enable), 680 of them with fewer
than four flip-flops, and 622 distinct LSR nets (read from the netlist with a
scratch script).

## What failed and what limits it

- Storage does not route on any of four seeds. The fill is now 76% and the
  least overuse 23,138, and the lookup is still the densest wiring.
- WAN does not finish legalisation at 90%.
- No clock is near its target in the placer's estimates. eng_clk is estimated at
  52 to 59 MHz against 90 and 135 MHz out of context, so the slow paths run
  between units. A placement-only run reports no paths.

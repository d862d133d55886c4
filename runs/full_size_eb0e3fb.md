# Full-size runs of commit eb0e3fb

Commit eb0e3fb adds to 02a1512 the host link cut (a67cd2f) and the ACK frame
head built from one-hot tokens (eb0e3fb), and reads the stash from a
registered pair address. We synthesized and packed both variants and placed
and routed the storage variant on seeds 1 and 2 as before, and on seeds 3 and 4
without timing weight in the placer (`PLACER_ARGS="--placer static
--no-tmdriv"`), since every placer estimate of eng_clk lies 30 to 40% below its
target and an earlier run without timing weight had cut the wirelength by 8%
(runs/full_size_fill.md). Run folders carry the tag `-r4`. Two more storage
runs used the floorplan regions (`FLOORPLAN=1`, tag `-fp`), and the WAN variant
was started on seeds 1 and 2. Four more storage runs used router2's alternate
weights (`ROUTER_ARGS=--router2-alt-weights`, tag `-alt`). No run routed.

## Resources after packing

| Resource | Storage eb0e3fb | Storage 8b7c0a0 | WAN eb0e3fb | WAN 8b7c0a0 |
|---|---|---|---|---|
| Total LUT4s before packing | 57,355 (68%) | 59,766 | 68,510 (81%) | 70,931 |
| TRELLIS_COMB after packing | 60,457 (72%) | 63,032 | 72,232 (86%) | 74,809 |
| TRELLIS_FF | 48,932 (58%) | 50,443 | 62,974 (75%) | 64,485 |
| DP16KD | 181 | 180 | 137 | 136 |
| TRELLIS_RAMW | 1,138 | 1,054 | | 1,054 |

## Storage, seeds 1 to 4

| Seed | Placer | Wirelength before routing | router2 overused wires by pass | Least |
|---|---|---|---|---|
| 1 | timing-driven | 595 k | 93,734, 60,989, 42,453, 32,744, 27,589, 25,039, 23,356, 22,572, 22,548, 22,973 | 22,548 (9) |
| 2 | timing-driven | 572 k | 92,846, 59,940, 42,066, 31,664, 26,454, 23,766, 21,825, 20,971, 20,952, 21,088, 21,382 | 20,952 (9) |
| 3 | no timing weight | 515 k | 90,723, 53,150, 34,263, 25,041, 20,839, 18,609, 17,775, 17,470, 17,494, 18,263, 19,803 | 17,470 (8) |
| 4 | no timing weight | 536 k | 91,635, 53,952, 35,194, 26,009, 21,730, 19,689, 18,474, 18,360, 18,400, 19,503, 20,779 | 18,360 (8) |

Without timing weight the wirelength fell by 7 to 10% and the overuse fell
faster, but every seed again rose after its least, and the least overuse of
this netlist (17,470) is above that of 8b7c0a0 (14,762) although the fill fell
from 75% to 72%. Over the four netlists of this session the fill fell from 81%
to 72% while the least overuse went 23,138, 14,762, 15,498 and 17,470, so below
about 76% the fill no longer sets it. The hottest blocks of seed 3, pass 8,
still hold a group's lookup (120 to 620 cells of a block), now beside the ACK
schedulers and builders of ports 2 and 6, which the placer drew in towards it.

Placer estimates in MHz. Without timing weight eng_clk fell to 41 to 44 MHz:

| Seed | eng_clk (90) | tx_clk (125) | sdram_clk (125) | host_clk (150) | slowest rgmii_rxc (125) |
|---|---|---|---|---|---|
| 1 | 56.0 | 116.7 | 74.7 | 100.4 | 81.3 |
| 2 | 58.3 | 115.1 | 75.6 | 96.3 | 92.7 |
| 3 | 40.9 | 95.5 | 95.8 | 70.3 | 91.5 |
| 4 | 43.6 | 82.7 | 117.0 | 69.1 | 87.6 |

![Storage eb0e3fb seed 3 placement](full_size_eb0e3fb_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus.

## Storage with router2's alternate weights

With the default weights every seed of this session fell to a least and then
rose. We routed the same netlist again with `--router2-alt-weights`, on the two
placements without timing weight (seeds 3 and 5) and on two timing-driven ones
(seeds 1 and 2). Seed 3 is the placement of the `-r4` run above, since the
placer is deterministic for a seed, so the two runs differ only in the router.

| Seed | Placer | Wirelength | Overused wires, first passes | Least (pass) | Last (passes run) |
|---|---|---|---|---|---|
| 3 | no timing weight | 515 k | 52,560, 38,302, 30,271, 25,931 | 10,633 (49) | 10,953 (56) |
| 5 | no timing weight | 519 k | 52,928, 38,357, 30,084, 25,236 | 9,386 (65) | 9,818 (72) |
| 1 | timing-driven | 595 k | 58,766, 47,918, 40,879, 36,334 | 18,322 (32) | 18,422 (35) |
| 2 | timing-driven | 572 k | 57,492, 46,686, 39,372, 34,789 | 15,738 (41) | 15,828 (42) |

The alternate weights did not turn back upwards: on seed 3 they went on falling
from 17,470, where the default weights had turned, to 10,633, and seed 5 reached
9,386, the least of any run so far. After about 50 passes both wandered within a
few hundred wires and were stopped after 56 and 72 passes; the timing-driven
placements stayed far above. At pass 72 of seed 5 the overuse was still spread
over the short and medium wires (local 2,408, V02 2,234, H06 1,358, H02 1,239),
and its hottest blocks held a group's lookup beside the ACK schedulers and
builders of ports 2 and 5.

![Storage eb0e3fb seed 5 placement, no timing weight](full_size_eb0e3fb_alt_storage_placement.png)

Placer estimates of seed 5: eng_clk 39.6, tx_clk 92.7, sdram_clk 103.5, host_clk
74.7 MHz, slowest receive clock 92.0 MHz.

## Wirelength by net

The half-perimeter of every net of the eb0e3fb netlist, placed as in seed 3,
was summed by net name (bus indexes folded) with a scratch script that reads
the yosys netlist and the placement dump; 6,272 packed cells whose names differ
from the netlist are left out, and the total is 438,903. The largest groups:

| Nets | Count | Half-perimeter | Share |
|---|---|---|---|
| `ack_word`, engine to the four ports of its group | 512 | 23,564 | 5.4% |
| lookup `ram_out`, hash RAM outputs to the row and tuple registers | 864 | 16,564 | 3.8% |
| engine `writeback_intervals` | 456 | 14,258 | 3.2% |
| port `request`, scheduler hand-off to the transmit side | 4,008 | 12,549 | 2.9% |
| `fifo_read_data`, frame stores to the movers | 512 | 11,726 | 2.7% |
| lookup `write_word`, slot writes to the hash RAMs and stash copies | 216 | 11,101 | 2.5% |
| engine `update` | 990 | 8,509 | 1.9% |
| interval RAM outputs | 528 | 7,752 | 1.8% |
| engine `writeback_context` | 256 | 7,668 | 1.7% |
| `install_tuple`, event tuple to the CRC and tuple choice | 192 | 7,619 | 1.7% |

The lookup's RAM nets are long for their count (19 and 51 tiles a net): each
group's 24 hash EBRs, split into 18-bit slices, lie along the EBR rows with the
context and interval RAMs of the same group (about 74 EBRs a group, 181 of 208
in all), and every slot bit is written to four of them. The lookup logic sits
where those nets meet. A shorter spread of the hash RAMs, or fewer and wider
ones, and the ACK words registered near each port pair are the next changes
this suggests; neither was tried.

## Floorplan regions and WAN

Two storage seeds with the floorplan regions (`FLOORPLAN=1`, boxes filled to
85%) entered strict legalisation of 71,095 cells about ten minutes after their
start and had not left it 44 minutes later, when both were stopped. At 72% the
regions still stall legalisation, as they did at 83% (runs/floorplan_trial.md). The WAN seeds of this
netlist were stopped after 21 minutes of strict legalisation by a command meant
for the storage seeds, and were started again (tag `-r4b`). At 86% of the LUT
positions both entered strict legalisation of 88,581 cells about eight minutes
after their start and had not left it 70 minutes later, when they were stopped.


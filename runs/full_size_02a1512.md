# Full-size runs of the stash in distributed RAM

These runs used the RTL of commit 02a1512 before its stash pair address was
registered: the tree synthesized read the two stash copies from an address
decoded from the slot tokens in the same cycle. The registered address changes
a few flops and LUTs of each lookup and nothing in the wiring between units.
We synthesized and packed both variants and placed and routed the storage
variant on seeds 1 to 4 with `PNR_THREADS=2 bash flow/pnr.sh storage <seed>`,
and the WAN variant on seed 1, side by side. No run routed.

## Resources after packing

| Resource | Storage | Storage 8b7c0a0 | WAN | WAN 8b7c0a0 |
|---|---|---|---|---|
| Total LUT4s before packing | 59,055 (70%) | 59,766 | 70,153 (83%) | 70,931 |
| TRELLIS_COMB after packing | 62,321 (74%) | 63,032 | 74,027 (88%) | 74,809 |
| TRELLIS_FF | 48,907 (58%) | 50,443 | 62,949 (75%) | 64,485 |
| TRELLIS_RAMW | 1,150 | 1,054 | | 1,054 |
| DP16KD | 180 | 180 | 136 | 136 |

## Storage, seeds 1 to 4

| Seed | Wirelength before routing | router2 overused wires by pass | Least |
|---|---|---|---|
| 1 | 582 k | 94,194, 60,993, 43,184, 33,505, 28,290, 26,146, 24,918, 24,915, 24,799 | 24,799 (9), stopped |
| 2 | 559 k | 92,640, 59,067, 39,917, 29,283, 23,768, 20,387, 18,380, 16,631, 16,322, 15,664, 15,498, then rising to 19,059 | 15,498 (11) |
| 3 | 566 k | 92,715, 58,215, 39,656, 28,883, 22,870, 19,610, 17,542, 16,219, 15,987, 15,644, then rising | 15,644 (10) |
| 4 | 566 k | 93,004, 58,202, 40,128, 29,847, 24,083, 21,133, 19,161, 17,747, 17,345, 17,148, then rising to 19,034 | 17,148 (10) |

The stash flops are gone from the lookup (1,043 flops and 2,334 TRELLIS_COMB in
group B's lookup, from 1,811 and 2,666), but the least overuse did not fall
below that of 8b7c0a0 (14,762). The hottest blocks of 8 x 8 tiles in seed 4,
pass 6, still hold a lookup (400 to 540 cells of the block) and now also
group B's state and receive units (up to 340 cells a block). The overused
wires are spread over the short and medium wires (V02 5,112, H02 4,736, H06
3,479, V06 2,518 at pass 12 of seed 4), not over one kind. So the lookup alone
no longer sets the limit; the engine area as a whole does.

Seed 3 was left to run past its turn, to learn whether router2 recovers after
the overuse rises. It did not: after its least of 15,644 at pass 10 the overuse
rose at every pass, 15,728, 16,191, 16,797, 17,297, 18,633, 20,436, 22,191 and
23,997 at pass 18, and the run was stopped. Seeds 1, 2 and 4 were stopped
earlier.

Placer estimates in MHz:

| Seed | eng_clk (90) | tx_clk (125) | sdram_clk (125) | host_clk (150) | slowest rgmii_rxc (125) |
|---|---|---|---|---|---|
| 1 | 58.5 | 106.1 | 72.0 | 89.3 | 99.0 |
| 2 | 63.1 | 96.0 | 80.7 | 92.1 | 79.1 |
| 3 | 56.7 | 112.7 | 69.4 | 83.0 | 107.8 |
| 4 | 63.3 | 113.5 | 84.7 | 95.6 | 103.4 |

![Storage seed 2 placement](full_size_02a1512_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus.

## WAN, seed 1

At 88% of the LUT positions the static placer entered strict legalisation of
89,414 cells about 15 minutes after its start. The run was ended 16 minutes
into that step by a command meant for the storage seeds, so this netlist says
nothing new about legalisation.

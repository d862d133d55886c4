# CI checks of commit 4439fa4

We ran `.ci/run` on a fresh clone of commit 4439fa4 with an empty HOME and
CI=true, as CI does. It passed in about 19 minutes with every check side by
side, while four storage place and route runs held four of the fifteen cores
(the longest check, packing the WAN variant, took 1,107 s).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 88 |
| lint, storage and WAN | no errors (warnings counted by class) | 42, 38 |
| host link testbenches | record FIFO, return lanes and forward frames passed | 237 |
| register bus testbench, storage and WAN | passed, 120 debug reads, 12 interrupted by a reset | 121, 133 |
| event multiplexer testbench | passed, seed 1 | 243 |
| ACK scheduler testbench | 6 runs passed (seeds 1 to 3, both variants), with its listed misses | 668 |
| engine cases, storage | passed | 124 |
| engine cases, WAN | passed | 137 |
| top-level scenarios, storage | 22 passed, 0 listed misses | 371 |
| top-level scenarios, WAN | 22 passed, 0 listed misses | 407 |
| synthesis and packing, storage | passed, 61,018 TRELLIS_COMB (72%), 49,029 FFs, 181 EBRs | 1,007 |
| synthesis and packing, WAN | passed, 70,426 TRELLIS_COMB (84%), 60,065 FFs, 201 EBRs | 1,107 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 1,045 |

New in this run: the ACK scheduler testbench and the release_almost_full
scenario in both top-level lists. The scheduler testbench prints its three
KNOWN MISS lines in every run and passes with them (runs/scheduler_tb.md).
The commit holds the RTL of c1a58eb and adds only a run record after it.

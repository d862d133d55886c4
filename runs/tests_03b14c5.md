# CI checks of commit 03b14c5

We ran `.ci/run` on a fresh clone of commit 03b14c5 with an empty HOME and
CI=true, as CI does. It passed in about 14 minutes with every check side by
side, while six place and route runs held six of the fifteen cores (the
longest check, the planted faults, took 766 s).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 54 |
| lint, storage and WAN | no errors (warnings counted by class) | 21, 22 |
| host link testbenches | record FIFO, return lanes and forward frames passed | 161 |
| register bus testbench, storage and WAN | passed, 120 debug reads, 12 interrupted by a reset | 87, 100 |
| event multiplexer testbench | passed, seed 1, 215,537 cycles | 158 |
| engine cases, storage | 14 passed, 1 not applicable | 94 |
| engine cases, WAN | 15 passed | 107 |
| top-level scenarios, storage | 21 passed, 0 listed misses | 228 |
| top-level scenarios, WAN | 21 passed, 0 listed misses | 233 |
| synthesis and packing, storage | passed, 61,361 TRELLIS_COMB (73%), 48,689 FFs, 181 EBRs | 583 |
| synthesis and packing, WAN | passed, 73,738 TRELLIS_COMB (88%), 59,781 FFs, 137 EBRs | 600 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 766 |

The event multiplexer testbench is the new check of this run. The commit holds
the RTL of 5a8594a, and adds only a run record.

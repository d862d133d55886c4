# CI checks of commit 3675e5f

We ran `.ci/run` on a fresh clone of commit 3675e5f with an empty HOME and
CI=true, as CI does. It passed in about 7 minutes, with every check side by
side (the longest, the planted faults, took 409 s).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 14 |
| lint, storage and WAN | no errors (warnings counted by class) | 9, 7 |
| host link testbenches | record FIFO, return lanes and forward frames passed | 59 |
| register bus testbench, storage and WAN | passed, 120 debug reads, 12 interrupted by a reset | 24, 29 |
| engine cases, storage | 14 passed, 1 not applicable | 29 |
| engine cases, WAN | 15 passed | 31 |
| top-level scenarios, storage | 21 passed, 0 listed misses | 100 |
| top-level scenarios, WAN | 21 passed, 0 listed misses | 122 |
| synthesis and packing, storage | passed, 61,086 TRELLIS_COMB (73%), 48,291 FFs, 181 EBRs | 288 |
| synthesis and packing, WAN | passed, 73,451 TRELLIS_COMB (87%), 59,391 FFs, 137 EBRs | 321 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 409 |

The register bus testbench runs in both variants from this commit on, so the
WAN read result of 36 words is checked too.

# CI checks of commit d6bb7b9

We ran `.ci/run` on a fresh clone of commit d6bb7b9 with an empty HOME and
CI=true, as CI does. It passed in about 14 minutes, with every check side by
side (the longest, the planted faults, took 761 s).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 31 |
| lint, storage and WAN | no errors (warnings counted by class) | 13, 16 |
| record FIFO testbench | 20,000 words in order | 22 |
| register bus testbench | counter words, snapshots and reset pulses, no error | 39 |
| engine cases, storage | 13 passed, 0 failed, 1 not applicable | 60 |
| engine cases, WAN | 14 passed, 0 failed | 64 |
| top-level scenarios, storage | 20 passed, 0 listed misses | 180 |
| top-level scenarios, WAN | 20 passed, 0 listed misses | 194 |
| synthesis and packing, storage | passed, 67,409 TRELLIS_COMB (80%), 180 EBRs | 602 |
| synthesis and packing, WAN | passed, 76,966 TRELLIS_COMB (92%), 136 EBRs | 631 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 761 |

Against the run of dddd136 (runs/tests_dddd136.md) the register bus testbench
is new, and the engine has the WAN-only case ecc_word_groups, which the storage
run reports as not applicable. The storage variant packs to 80% instead of 84%
of the slices' LUTs, and the WAN variant to 92% instead of 108%.

Latency from the last RXD byte to the first TXD preamble byte. Every ACK leaves
one eng_clk cycle later than at dddd136 because of the two-row scheduler table,
and the WAN ACK one more because its interval list is read over four cycles
(bounds from the specification's latency table):

| Scenario, ACK | Storage | WAN | Bound, storage and WAN |
|---|---|---|---|
| latency_one, lone urgent ACK | 460 to 500 ns | 508 to 548 ns | 1,844 and 1,889 ns |
| latency_two, second of two | 544 and 608 ns | 592 and 656 ns | 1,924 and 1,969 ns |
| latency_three, third of three | 891 ns | 931 ns | 2,000 ns, the expected miss did not occur |
| stall_retrain, during the stall and the retrain | 457 and 529 ns | 505 and 569 ns | 1,844 and 1,889 ns |

# CI checks of commit a24d2f5

We ran `.ci/run` on a fresh clone of commit a24d2f5 with an empty HOME and
CI=true, as CI does. It passed in about 16 minutes, with every check side by
side, while six place-and-route runs shared the machine.

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 55 |
| lint, storage and WAN | no errors (warnings counted by class) | 24, 26 |
| record FIFO testbench | new queue against the old queue and skid, every cycle | 47 |
| register bus testbench | counters, snapshots, reset pulses and debug reads, no error | 105 |
| engine cases, storage | 14 passed, 0 failed, 1 not applicable | 112 |
| engine cases, WAN | 15 passed, 0 failed | 117 |
| top-level scenarios, storage | 20 passed, 0 listed misses | 274 |
| top-level scenarios, WAN | 20 passed, 0 listed misses | 344 |
| synthesis and packing, storage | passed, 60,457 TRELLIS_COMB (72%), 181 EBRs | 697 |
| synthesis and packing, WAN | passed, 72,232 TRELLIS_COMB (86%), 137 EBRs | 752 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 924 |

Against the run of d6bb7b9 (runs/tests_d6bb7b9.md) the engine has the new case
stash_tuples, the register bus testbench reads debug results, and the record
FIFO testbench compares with the old queue. The storage variant packs to 72%
instead of 80% of the slices' LUTs and the WAN variant to 86% instead of 92%.

Latency from the last RXD byte to the first TXD preamble byte, against the
bounds of the specification's latency table. The storage bounds rose by 11 ns
with the two-cycle bucket compare, and the storage ACKs left one eng_clk cycle
later than at d6bb7b9:

| Scenario, ACK | Storage | WAN | Bound, storage and WAN |
|---|---|---|---|
| latency_one, lone urgent ACK | 476 to 508 ns | 508 to 548 ns | 1,855 and 1,889 ns |
| latency_two, second of two | 560 and 624 ns | 592 and 656 ns | 1,935 and 1,969 ns |
| latency_three, third of three | 899 ns | 931 ns | 2,000 ns, the expected miss did not occur |
| stall_retrain, during the stall and the retrain | 473 and 537 ns | 505 and 569 ns | 1,855 and 1,889 ns |

## Rerun at commit 41530ab

After the review fixes (the extended stash_overflow case and the storage
latency bounds of 1,856 and 1,936 ns) we ran `.ci/run` again the same way on a
fresh clone of commit 41530ab, with the machine otherwise idle. It passed 12 of
12 checks in about 14 minutes: engine cases 14 passed and 1 not applicable
(storage) and 15 passed (WAN), 20 top-level scenarios with no listed miss in
each variant, packing to 60,457 TRELLIS_COMB and 181 EBRs (storage) and 72,232
and 137 (WAN), and 3 of 3 planted faults caught. The latencies are those of the
table above.

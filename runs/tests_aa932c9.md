# CI checks of commit aa932c9

We ran `.ci/run` on a fresh clone of commit aa932c9 with an empty HOME and
CI=true, as CI does. It passed in about 15 minutes, with every check side by
side (the longest, packing the WAN variant, took 889 s).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 46 |
| lint, storage and WAN | no errors (warnings counted by class) | 20, 40 |
| engine cases, storage | 13 passed, 0 failed | 87 |
| engine cases, WAN | 13 passed, 0 failed | 153 |
| top-level scenarios, storage | 20 passed, 0 listed misses | 253 |
| top-level scenarios, WAN | 20 passed, 0 listed misses | 294 |
| synthesis and packing, storage | passed | 697 |
| synthesis and packing, WAN | passed | 889 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 841 |

Compared with the run of 34ea38c, the engine has a thirteenth case
(entry_index), reset_eng passes in both variants now that the engine walks
every connection after an eng_clk reset, and pytest gained the refmodel tests
of the list kept by index and the tests of tools/crossing_check.py. Packing
passes for the WAN variant although it needs 107% of the LUT sites, because
`--pack-only` does not place.

Latency figures of the storage run, from the last RXD byte to the first TXD
preamble byte:

| Scenario | ACK | Latency | Bound |
|---|---|---|---|
| latency_one | lone urgent ACK | 463 to 492 ns | 1,844 ns |
| latency_two | second of two | 536 and 600 ns | 1,924 ns |
| latency_three | third of three | 875 ns | 2,000 ns, the expected miss did not occur |
| stall_retrain | during the stall and the retrain | 449 and 513 ns | 1,844 ns |

The full-rate scenarios are not part of CI (`make full-rate`, runs/
full_rate_storage.md).

# CI checks of commit dddd136

We ran `.ci/run` on a fresh clone of commit dddd136 with an empty HOME and
CI=true, as CI does. It passed in about 15 minutes, with every check side by
side (the longest, packing the WAN variant, took 867 s). Earlier runs of
commits aa932c9, 9b4f1ce and c5bb514 passed with the same counts (aa932c9
without the record FIFO testbench).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 141 passed | 30 |
| lint, storage and WAN | no errors (warnings counted by class) | 14, 26 |
| record FIFO testbench | 20,000 words in order | 24 |
| engine cases, storage | 13 passed, 0 failed | 57 |
| engine cases, WAN | 13 passed, 0 failed | 110 |
| top-level scenarios, storage | 20 passed, 0 listed misses | 201 |
| top-level scenarios, WAN | 20 passed, 0 listed misses | 255 |
| synthesis and packing, storage | passed, 70,430 LUT4 sites (84%), 178 EBRs | 705 |
| synthesis and packing, WAN | passed, 90,496 LUT4 sites (108%), 118 EBRs | 867 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 857 |

The packed figures are above those of c7dd53e (runs/full_size_c7dd53e.md) by the
two block-RAM record crossings and their read-ahead queues.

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

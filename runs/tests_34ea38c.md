# CI checks of commit 34ea38c

We ran `.ci/run` on a fresh clone of commit 34ea38c with an empty HOME and
CI=true, as CI does. It passed in about 14 minutes, with every check side by
side (the longest, packing the WAN variant, took 811 s).

| Check | Result | Time (s) |
|---|---|---|
| pytest (tests, refmodel/tests) | 125 passed | 14 |
| lint, storage and WAN | no errors (warnings counted by class) | 22, 33 |
| engine cases, storage | 12 passed, 0 failed | 73 |
| engine cases, WAN | 12 passed, 0 failed | 120 |
| top-level scenarios, storage | 19 passed, 1 listed miss | 194 |
| top-level scenarios, WAN | 19 passed, 1 listed miss | 247 |
| synthesis and packing, storage | passed | 642 |
| synthesis and packing, WAN | passed | 811 |
| planted faults M1 to M3 | 3 caught, 0 not caught | 736 |

The listed miss is reset_eng in both variants (tests/known_misses.txt): after
an eng_clk reset alone the engine reports no EVC_FAILED record.

## Top-level scenarios

Every scenario below passed in both variants. Latency figures are from the
storage run, measured from the last RXD byte to the first TXD preamble byte.

| Scenario | Covers | Note |
|---|---|---|
| smoke, bad_frames, drift, control_frames | main path, frame classes, 100 ppm drift, host control frames | |
| out_of_order, drain_delivered | hole fills, drains, delivered pointer (second-review case 1) | |
| hole_fill_held_writes | R2 | |
| latency_one | R4, one urgent ACK | 419 to 492 ns against 1,844 ns |
| latency_two | R4, two urgent ACKs | second ACK 536 and 600 ns against 1,924 ns |
| latency_three | R4 wire limit | third ACK 875 ns against 2,000 ns: the expected miss did not occur |
| credit_corrupted | R5 | |
| reset_tx, reset_sdram, reset_host, reset_host_l, reset_rx | R6, each domain alone | reset_eng is the listed miss |
| stall_retrain | R8 | SACK latency 449 ns in the stall, 513 ns across the retrain |
| fin_payload | second-review case 4 | |
| remove_reuse | second-review case 5 | |

Not run in CI: the full-rate runs, the Murphi models (`make model`), and place
and route.

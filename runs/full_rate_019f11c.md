# Full-rate runs of 019f11c, clean checkout

`make full-rate VARIANT=storage` and `VARIANT=wan` on a fresh clone of 019f11c
(build/ empty at the start), side by side, both exiting with 0. Every scenario
passed its checks, and every planted fault of `tb/top/full_rate.py` was caught.
tests/known_misses.txt lists no full-rate scenario any more.

| Scenario | Variant | Segments, out of order | Refusals | Resends | Peak SDRAM, 100 us | Peak intake, 100 us | Slowest ACK |
|---|---|---|---|---|---|---|---|
| full_rate | storage / WAN | 3,200, 15.0% | 0 / 0 | 0 | 3.351 Gb/s | 134.6 M words/s | 931.3 / 987.3 ns |
| full_rate_drains | storage / WAN | 3,200, 15.0% | 0 / 0 | 0 | 3.484 Gb/s | 138.3 M words/s | 921.5 / 977.5 ns |
| full_rate_60 | storage / WAN | 2,400, 15.0% | 0 / 0 | 0 | 3.011 Gb/s | 100.1 M words/s | 931.3 / 987.3 ns |
| full_rate_drains_60 | storage / WAN | 2,400, 15.0% | 0 / 0 | 0 | 3.413 Gb/s | 111.8 M words/s | 913.5 / 969.5 ns |
| full_rate_holes | WAN | 3,200, 15.0% | 0 | 0 | 3.022 Gb/s | 137.9 M words/s | 987.3 ns |
| full_rate_small | storage / WAN | 24,000, 15.0% | 0 / 0 | 0 | 0.209 Gb/s | 37.2 M words/s | 1,555.3 / 1,611.3 ns |
| full_rate_timeout | storage | 71, 14.1% | 0 | 10 by timeout | 1.169 Gb/s | 26.4 M words/s | 539.9 ns |

Each port of full_rate carries 949.3 Mb/s of payload (81,274 frames/s) and each
port of full_rate_small 1,488,095 frames/s. In every scenario every connection
was delivered complete, in order and exactly once. The per-window tables are in
build/tb_full/<variant>/full_rate.md of the run.

Before this change full_rate_drains refused three frames in both variants
(runs/full_rate_c4a8f17.md); ring writes now go first from 256 queued words
(runs/full_rate_write_priority.md). The 100 us SDRAM peaks stay above the
2.8 Gb/s that the specification counts as usable on average, which the write
and read queues absorb; no check bounds a window.

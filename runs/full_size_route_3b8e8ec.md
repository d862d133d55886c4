# Full-size place and route of 3b8e8ec

Both variants of 3b8e8ec (the write pass that runs on through an eng_clk reset,
runs/engine_reset_3b8e8ec.md) were synthesized from a `git archive` of the
commit with an empty build folder and placed and routed on four seeds each,
side by side, with `bash flow/pnr.sh VARIANT SEED` (static placer, router1, one
thread, no allow-fail or allow-unconstrained option), from 06:46 UTC on 25
December. Storage ran with `PNR_TIME_LIMIT=4h`, WAN with `3h`. A first start on
72dec3a was stopped after 45 minutes when the debug read change came.

| Storage seed | host_clk (150) | eng_clk (90) | tx_clk (125) | sdram_clk (125) | slowest rx_clk (125) | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 160.0 | 97.7 | 144.1 | 134.1 | 132.7 | 0 violations | all within bound | packed |
| 2 | **140.9** | **85.9** | 148.5 | 153.8 | 134.2 | 0 violations | all within bound | not packed |
| 3 | **149.5** | 98.9 | 134.8 | 160.0 | 142.1 | 0 violations | all within bound | not packed |
| 4 | **127.6** | 96.0 | 134.1 | 153.1 | 145.3 | 0 violations | all within bound | not packed |

Figures are MHz after routing; host_clk_l met on every seed (236.1 to 253.5 of
150). Routing took 101, 106, 81 and 136 minutes. The committed seed meets every
clock, setup and hold, and packs, but no other seed does, so the release rule
is not met in storage on this commit (three of four seeds met it on 3ed5cca).

Worst paths:

- host_clk, seeds 3 and 4: `link.replay.stage_valid` through the replay
  buffer's close, body_full_next, frame_open_next and ready_next logic into
  `stage_load`, six LUT levels, 6.69 ns with 5.21 ns of routing (seed 3) and
  7.84 ns with 6.36 ns of routing (seed 4).
- host_clk, seed 2: the intake's `mover[1].head` into `offer_entry`, seven
  levels, 7.10 ns with 5.44 ns of routing. Seed 1: the same path at 6.25 ns.
- eng_clk, seed 2: the register bus's reset copy `g_eng_reset[14]` through the
  write and snapshot decode into `event_stage`, six levels, 11.64 ns with
  10.16 ns of routing. Seed 1: the same path at 10.24 ns.
- None of the worst paths runs through the engine's write pass.

The storage netlist packs to 65,908 LUT cells (78.8%), 50,411 flip-flops and
192 of 208 EBRs, the WAN netlist to 66,860 (79.9%), 50,877 and 200.

All four WAN seeds placed (7 to 8 minutes of annealing) and were stopped by
the three-hour limit while routing, as on 3ed5cca:

| WAN seed | Arcs left at the limit | 3ed5cca |
|---|---|---|
| 1 | 116,557 after 163 minutes of routing | 107,445 |
| 2 | 89,847 after 165 minutes | 93,738 |
| 3 | 122,220 after 166 minutes | 121,785 |
| 4 | 133,838 after 166 minutes | 93,252 |

So the WAN variant still has no routed figure and no bitstream.

Other runs on 3b8e8ec, in the same archive:

| Run | Command | Result |
|---|---|---|
| Coverage | `make coverage VARIANT=storage`, `VARIANT=wan` | 95.4% of 3,673 and 95.7% of 3,683 RTL lines |
| Crossings | `make crossing-structure`, both variants | PASS, 18 clocks, 7,699 and 7,660 synchronized destinations in 113 groups, none unsynchronized |
| Netlist smoke | `make netlist-smoke`, both variants | passes on both mapped netlists |
| Four-state | `make four-state`, `make four-state-strict`, both variants | all four pass, 118,400 samples, 11 register reads, 3 ACK frames |

The placement picture is runs/full_size_route_3b8e8ec_storage_placement.png
(seed 1). The Murphi models and the full-rate scenarios were not rerun.

# Full-size place and route of 501907b

Both variants of 501907b (the host link and register bus paths that limited the
storage seeds of 3b8e8ec, runs/host_link_paths_501907b.md) were synthesized from a
`git archive` of the commit with an empty build folder and placed and routed on four
seeds each, side by side, with `bash flow/pnr.sh VARIANT SEED` (static placer,
router1, one thread, no allow-fail or allow-unconstrained option), from 15:35 UTC on
25 December. Storage ran with `PNR_TIME_LIMIT=4h`, WAN with `3h`. For most of the
run the machine also carried CI and eight or twelve other place-and-route runs of
two further changes (below), so 16 to 20 runs shared 15 cores.

## Storage

| Storage seed | host_clk (150) | eng_clk (90) | tx_clk (125) | sdram_clk (125) | slowest rx_clk (125) | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 155.4 | 90.4 | 142.3 | 129.8 | 135.7 | 0 violations | all within bound | packed |
| 2 | 150.8 | 98.0 | 142.7 | 149.1 | 155.2 | 0 violations | all within bound | packed |
| 3 | 162.1 | 99.3 | 136.6 | 128.5 | 151.8 | 0 violations | all within bound | packed |
| 4 | **146.7** | 94.7 | 148.3 | 146.9 | 128.4 | 0 violations | all within bound | not packed |

Figures are MHz after routing; host_clk_l met on every seed (236.0 to 266.2 of
150). Routing took 127, 142, 92 and 113 minutes. Seeds 1, 2 and 3 meet every clock,
setup and hold, with the crossing check passing and the bitstream packed, so the
release rule (the committed seed and one of three others) is met in storage.

The same four seeds before and after:

| Commit | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 3ed5cca | every clock met | every clock met | host_clk 145.4 | every clock met |
| 3b8e8ec | every clock met (host_clk 160.0, eng_clk 97.7) | host_clk 140.9, eng_clk 85.9 | host_clk 149.5 | host_clk 127.6 |
| 501907b | every clock met (host_clk 155.4, eng_clk 90.4) | every clock met (host_clk 150.8) | every clock met (host_clk 162.1) | host_clk 146.7 |

Worst paths:

- host_clk, seed 4: the host link's reset copy `link_rst_unpack` at (108,62) into
  the return layer's control push and accumulator load at (86,11), 6.82 ns with
  3.75 ns on the first net.
- host_clk, seed 2: the return layer's `entry` at (93,60) into its `accumulator`
  at (88,14), four LUT levels, 6.63 ns with 3.32 ns on the first net.
- host_clk, seeds 1 and 3: the intake's drain queue, `header_full` or
  `drain_position` through the queue room and write into `queue_level`, 6.43 and
  6.17 ns.
- eng_clk, seed 1: group 1's interval row write data at (92,27) through five LUT
  levels of the interval RAM's write data into one of its blocks placed at (6,70),
  11.06 ns with 5.76 ns on the last net; the committed seed keeps 0.4% at eng_clk.
- None of the worst paths of any seed is the replay stage load, the intake offer,
  the register bus's event staging or the transmitter CRC.

The storage netlist packs to 65,945 LUT cells (78.8%), 50,443 flip-flops and 192 of
208 EBRs.

## WAN

All four WAN seeds placed and were stopped by the three-hour limit while routing:

| WAN seed | Arcs left at the limit, after about 165 minutes of routing | 3b8e8ec |
|---|---|---|
| 1 | 136,669 | 116,557 |
| 2 | 151,646 | 89,847 |
| 3 | 159,873 | 122,220 |
| 4 | 93,094 | 133,838 |

These runs shared the machine with up to twenty others for most of their time
(against eight on 3b8e8ec), so the arcs left are not a measure of the netlist
alone. The WAN variant still has no routed figure and no bitstream. The WAN netlist
packs to 66,728 LUT cells (79.8%), 50,909 flip-flops and 200 of 208 EBRs.

## Other runs on 501907b

Run in the same archive after the routes:

| Run | Command | Result |
|---|---|---|
| Coverage | `make coverage VARIANT=storage`, `VARIANT=wan` | 95.5% of 3,705 and 95.7% of 3,715 RTL lines |
| Crossings | `make crossing-structure`, both variants | PASS, 18 clocks, 7,696 and 7,660 synchronized destinations in 113 groups, none unsynchronized |
| Netlist smoke | `make netlist-smoke NETLIST_JOBS=3`, both variants | passes on both mapped netlists |
| Four-state | `make four-state`, both variants | both pass, 118,400 samples, 11 register reads, 3 ACK frames |
| Four-state, strict flop model | `make four-state-strict`, both variants | both pass, the same counts |
| Host link out of context | `make -f rtl/link/link.mk link-ooc LINK_SEED=1..4` | host_clk 176.7, 168.6, 171.7 and 174.6 MHz against 200 (before, on 3b8e8ec, rerun the same day: 174.5, 169.4, 177.7 and 170.0); limits: the link state and consume pointer into the replay buffer's release pointers (seeds 1 and 4), the intake's drain queue level (seed 2), the record crossing count (seed 3). eng_clk 168.2 to 199.4 and host_clk_l 277.2 to 295.7 against 120 and 200; the register bus 182.0 to 189.1 MHz against 120 |

## Further changes placed beside this run, not landed

Two further host link changes were placed and routed from commits kept off main:
the record crossing's fetch compare and the prefetch FIFO's level built as fixed LUT
trees, and then the prefetch FIFO's reset and pop kept as wires of their own. Their
storage runs were stopped at 18:25, when 501907b had met the rule. The first had
seed 1 meeting every clock (host_clk 152.8, eng_clk 96.3 MHz) with seeds 2 to 4
still routing; the second had seed 2 meeting every clock (host_clk 152.9, eng_clk
91.7 MHz), seed 4 missing host_clk at 146.6 MHz, and seeds 1 and 3 still routing.
Neither showed a gain over 501907b, and neither is part of the design.

The placement picture is runs/full_size_route_501907b_storage_placement.png
(seed 1). The Murphi models and the full-rate scenarios were not rerun.

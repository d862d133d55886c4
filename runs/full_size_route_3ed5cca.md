# Full-size place and route of 3ed5cca

Both variants of 3ed5cca (the reset mends, the summary fetch behind the mover and
the split transmit CRC) were synthesized from a snapshot of the tree with an empty
build folder and placed and routed on four seeds each, side by side, with
`PNR_TIME_LIMIT=3h bash flow/pnr.sh VARIANT SEED` (static placer, router1, one
thread, no allow-fail or allow-unconstrained option), from 23:58 UTC on 24 December.
Storage seed 1 was still routing (about 20,000 arcs left) near its limit, so
its `timeout` was stopped by hand and nextpnr routed on to the end (200 minutes
of routing, finished normally at 03:40). The steps of flow/pnr.sh after
nextpnr (timing summary, crossing check, ecppack) were then run by hand with the
script's own commands.

| Storage seed | host_clk (150) | eng_clk (90) | tx_clk (125) | sdram_clk (125) | slowest rx_clk (125) | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 155.2 | 100.0 | 136.6 | 139.1 | 137.9 | 0 violations | all within bound | packed |
| 2 | 162.0 | 95.1 | 140.9 | 141.4 | 146.3 | 0 violations | all within bound | packed |
| 3 | **145.4** | 93.5 | 141.2 | 139.7 | 146.7 | 0 violations | all within bound | not packed |
| 4 | 150.7 | 90.8 | 141.8 | 148.6 | 143.3 | 0 violations | all within bound | packed |

Figures are MHz after routing. host_clk_l met on every routed seed (228.8 to
278.2 of 150). The release rule (every clock on the committed seed and on one
other) is met in the storage variant: seeds 1, 2 and 4 meet every clock,
setup and hold, and their bitstreams pack. The crossing check now takes the register setup off the
sdram_clk_rd to sdram_clk bound (7.11 ns for the net timings); the routed
figures are 1.14 to 1.30 ns. The storage netlist packs to 65,932 LUT cells
(78.8%), 50,409 flip-flops and 192 of 208 EBRs.

Worst paths:

- host_clk, seed 3: `link.return_layer.entry` to `link.return_layer.accumulator`,
  four LUT levels and 5.76 ns of routing in 6.88 ns, so placement spread the
  return layer. Seed 4: the intake's mover head into `offer_entry`, seven levels,
  6.64 ns (the out-of-context limit of runs/link_unit_tb.md).
- eng_clk, seed 4: `g_group[0].mover.current` to port 3's scheduler
  `placed_index` (the removal compare on release_conn), seven levels, 11.01 ns
  against 11.11. The summary_request gate into the mover did not appear among
  the worst paths.
- The link transmitter's CRC, the limit of seeds 3 and 4 of 019f11c, no longer
  appears among the worst host_clk paths.

The WAN variant packs to 66,781 LUT cells (79.8%), 50,871 flip-flops and 200 of
208 EBRs. All four seeds placed and were stopped by the three-hour limit while
routing, as at 019f11c:

| WAN seed | Arcs left at the limit | 019f11c |
|---|---|---|
| 1 | 107,445 after 160 minutes of routing | 101,147 |
| 2 | 93,738 after 162 minutes | 95,019 |
| 3 | 121,785 after 160 minutes | 119,309 |
| 4 | 93,252 after 161 minutes | 96,712 |

So the WAN variant still has no routed figure and no bitstream.

Other runs on 3ed5cca, from a fresh clone:

| Run | Command | Result |
|---|---|---|
| Coverage | `make coverage VARIANT=storage`, `VARIANT=wan` | 95.4% of 3,665 and 95.7% of 3,675 RTL lines |
| Crossings | `tools/crossing_structure.py` on both netlists | PASS, 18 clocks, 7,699 and 7,660 synchronized destinations in 113 groups, none unsynchronized |
| Netlist smoke | `make netlist-smoke`, both variants | smoke passes on both mapped netlists |
| Four-state | `make four-state`, `make four-state-strict`, both variants | all four pass, 118,400 samples, 11 register reads, 3 ACK frames |

The placement picture is runs/full_size_route_3ed5cca_storage_placement.png
(seed 2). The Murphi models and the full-rate runs outside the four named in
runs/reset_defects_3ed5cca.md were not rerun.

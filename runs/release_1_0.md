# Release 1.0 runs, 019f11c from a clean checkout

Every run below was made in a fresh clone of 019f11c whose build folder was
empty at the start (`git clone`, then the make target), on 24 December between
02:19 and 05:30 UTC. The CI run is in runs/tests_019f11c.md and the full-rate
runs in runs/full_rate_019f11c.md.

| Run | Command | Result |
|---|---|---|
| CI | `env -i PATH=$PATH HOME= CI=true bash .ci/run` | 17 passed, 0 failed, 33 top-level scenarios a variant |
| Full rate, storage | `make full-rate VARIANT=storage` | all six scenarios pass, no refusal |
| Full rate, WAN | `make full-rate VARIANT=wan` | all six scenarios pass, no refusal |
| Coverage | `make coverage VARIANT=storage`, `VARIANT=wan` | 95.6% of 3,617 and of 3,627 RTL lines |
| Crossings | `make crossing-structure VARIANT=storage`, `VARIANT=wan` | PASS, 18 clocks, 7,637 and 7,599 synchronized destinations in 113 groups, none unsynchronized |
| Netlist smoke | `make netlist-smoke VARIANT=storage`, `VARIANT=wan` | smoke passes on both mapped netlists |
| Four-state | `make four-state`, `make four-state-strict`, both variants | all four pass, 118,400 samples with no unknown control output, 11 register reads, 3 ACK frames |
| Place and route | `PNR_TIME_LIMIT=3h make full` | see below |

## Place and route

`make full` synthesized both variants and placed and routed four seeds of each
side by side, the static placer and router1 on one thread each, with no
allow-fail or allow-unconstrained option.

| Storage seed | host_clk (150) | eng_clk (90) | tx_clk (125) | sdram_clk (125) | slowest rx_clk (125) | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | **137.7** | 93.9 | 139.0 | 150.6 | 147.5 | 0 violations | all within bound | not packed |
| 2 | 152.8 | 94.1 | 131.5 | 149.8 | 155.0 | 0 violations | all within bound | packed |
| 3 | **147.1** | 102.7 | 133.8 | 147.0 | 150.0 | 0 violations | all within bound | not packed |
| 4 | **140.0** | 100.1 | 136.5 | 161.6 | 144.2 | 0 violations | all within bound | not packed |

Figures are MHz after routing; host_clk_l met on every seed (264.6 to 293.0 of
150). The storage netlist packs to 65,161 LUT cells (77.9%), 50,184 flip-flops
and 192 of 208 EBRs.

The release rule (every clock on the committed seed and on one other) is not
met in the storage variant: seed 1 misses host_clk.

- Seed 1: the host link's reset copy (`host_link_copy`) gates the drain record
  handshake between the SDRAM unit and the intake, 3.66 ns of routing from the
  copy, then through the SDRAM unit's output take into its read queue's read
  pointer, 7.26 ns in all. The intake already refuses the port on its own reset
  copy, which is set whenever the link's copy is, so the outer gate can go.
- Seeds 3 and 4: the link transmitter's CRC of the middle words, six LUT levels
  from the picked word (6.80 and 7.15 ns). The out-of-context runs of the link
  showed the same limit (runs/link_unit_tb.md). Seed 3 finished routing a few
  minutes before the three-hour limit.

The WAN variant packs to 65,995 LUT cells (78.9%), 50,646 flip-flops and 200 of
208 EBRs. All four seeds placed and
were stopped by the three-hour limit while routing:

| WAN seed | Arcs left at the limit |
|---|---|
| 1 | 101,147 after 165 minutes of routing |
| 2 | 95,019 after 165 minutes |
| 3 | 119,309 after 164 minutes |
| 4 | 96,712 after 166 minutes |

So the WAN variant has no routed figure and no bitstream. `make full` exited
with an error, as it must with runs stopped or clocks missed. Its placement
estimates (eng_clk 59.6 to 71.1 MHz, host_clk 88.2 to 103.6) are from the placer
only. The placement pictures are runs/release_1_0_storage_placement.png (seed 2)
and runs/release_1_0_wan_placement.png (seed 1, before routing).

## Not run

The Murphi models (`make model`) and the group engine out-of-context runs were
not repeated for the release; the engine out-of-context figures are from
runs/engine_ooc_owed.md on the same engine RTL less the hash check bits, and
those of the engine with check bits from one seed a variant (storage 133.4,
WAN 131.4 MHz).

## After the release commit

6d53980 removes the gate on the link's reset copy from the drain record
handshake (the seed 1 limit above). Its CI run on a fresh clone with an empty
HOME passed, 17 of 17 checks and 33 top-level scenarios in each variant, in
about 31 minutes on the loaded machine. Its four storage routes were started
from a synthesized snapshot (not a clean checkout) at 04:32 and had 61,342 to
85,682 arcs left after 47 minutes of routing when this record was written, so
there is no routed figure for it yet. The transmitter CRC limit of seeds 3
and 4 is not changed.

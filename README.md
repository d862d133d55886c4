# wisent-toe

An eight-port gigabit TCP receive-offload engine for the LFE5U-85F-8BG554 (grade 8, CABGA554), in
SystemVerilog. For every segment of an installed connection it checks the frame, updates the
connection's receive state and out-of-order intervals, acknowledges with SACK blocks, and delivers
the payload to the host ASIC in sequence order exactly once. One source builds two variants:

| Variant | Connections per group | Intervals per connection | SDRAM ring |
|---|---|---|---|
| storage | 2,048 | 4 | 16 KB |
| wan | 512 | 16 | 64 KB |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the design (`rtl/files.f` lists the sources in order) |
| constr/ | pin, bank and clock constraints shared by both variants |
| doc/ | specification, interface, pin plan, clock and reset plan, review table, test plan |
| refmodel/ | bit-exact Python reference model |
| tb/ | testbenches and the project's own PHY, SDRAM, host ASIC and QSPI models |
| tests/ | CI checks, test inputs written here (`tests/cases/`) |
| model/ | Murphi models of the host link and the engine pipeline |
| flow/, tools/ | synthesis, place and route, and report scripts |
| runs/ | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`:

    make test

It prints one line for each check and closes with `N passed, N failed`. Other targets:

| Command | What it does |
|---|---|
| `make lint VARIANT=storage` | Verilator lint of the whole design |
| `make test-regs VARIANT=wan` | register bus testbench (counters, snapshots, reset pulses, debug reads) |
| `make test-events` | event multiplexer testbench (source order, shared credits, resets, register handshake) |
| `make test-scheduler` | ACK scheduler testbench in both variants (placement, displacement, hand-off order and content) |
| `make test-link` | host link testbenches: record FIFO, return lanes at every offset, forward frames and ACK words |
| `make synth VARIANT=wan` | yosys synthesis into `build/wan/` |
| `make pack VARIANT=storage` | synthesis and nextpnr packing for the device |
| `make pnr VARIANT=storage SEED=1` | full place and route with the real LPF, then the bitstream (`FLOORPLAN=1` adds the shell regions) |
| `make full` | both variants synthesized and routed on four seeds each, for a release |
| `make full-rate VARIANT=storage` | the full-rate runs of eight ports, outside CI (about 15 minutes) |
| `make coverage VARIANT=storage` | line coverage of the CI scenarios, outside CI |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |

`build/` holds every generated file and is never committed.

## Status

Test figures come from the CI run of commit 4439fa4 on a fresh clone
(runs/tests_4439fa4.md), which holds the RTL of c1a58eb. The storage routes
come from the netlists of c1a58eb, 4104ca3 and 5a8594a
(runs/full_size_route_c1a58eb.md, runs/full_size_route_4104ca3.md,
runs/full_size_route_5a8594a.md), the WAN place and route attempts from the
netlists of 4104ca3 and 6dde65f (runs/wan_route_4104ca3.md,
runs/wan_route_6dde65f.md), out-of-context figures from the records they
name, and the full-rate figures from `make full-rate` on the RTL of commit
b081c98 (runs/line_rate.md, runs/full_rate_storage.md, runs/full_rate_wan.md),
which were not rerun after the lookup, ACK bus, host link, ACK builder and
ACK scheduler changes. The full list of what is open, with reasons, is
doc/known_issues.rst.

Met:

- Both variants elaborate from one source with all 207 pins of the pin plan,
  the four PLLs and the I/O cells, and pack for the LFE5U-85F-8BG554.
- The pin plan passes tools/check_pins.py against the device database, and
  nextpnr places every receive clock on a dedicated clock input
  (runs/pin_check.md).
- The group engine matches the reference model on its fourteen engine cases
  in both variants, and on a fifteenth, with bit flips in every word group of
  the list, in the WAN variant (tb/engine).
- The top-level testbench passes all twenty-two scenarios in each variant
  against the reference model, among them a reset of every clock domain alone
  with the engine's walk over every connection, R2, R4 with one and two urgent
  ACKs, R5, R8, three second-review cases, untagged four-block ACKs whose
  IPv4 header sum carries, and two removals whose releases must pass a verdict
  queue held above 192 entries (runs/top_tb_checks.md,
  runs/release_almost_full.md).
- The storage variant met every clock, setup and hold, on seed 3 of c1a58eb
  (eng_clk 98.0 of 90 MHz, host_clk 152.6 of 150, sdram_clk 156.6 of 125,
  tx_clk 156.6 of 125, every receive clock 139.4 MHz or more), the crossing
  check passes on it and its bitstream packs (runs/full_size_route_c1a58eb.md).
  It packs to 61,018 TRELLIS_COMB (73%), 49,029 flip-flops and 181 EBRs.
- At line rate on all eight ports with 15% out of order and four ports
  draining 14.6 KB holes at once, and at 60% of line rate, every ACK frame,
  record, delivered-pointer record and SDRAM write matched the model at
  b081c98, no frame was refused, SDRAM traffic stayed within 2.8 Gb/s, and no
  ACK left later than 960 ns after its segment (R1 at 60%, R3, R4 histogram).
- Both Murphi models pass within five minutes a run, and each of their twelve
  fault settings fails with its own error (runs/model.md).
- All three planted faults are caught by the CI checks (tests/mutations.tsv).
- Out of context, both group engines meet 120 MHz on their seed run (storage
  128.2 MHz, WAN 137.4 MHz, runs/engine_ooc.md), the port unit meets every
  clock on all four seeds (runs/ack_transmit_luts.md, runs/port_ooc.md), and
  the mover, SDRAM unit and register bus meet their clocks with a third in
  hand (runs/mem_ooc.md, runs/link_ooc.md, runs/shell_luts.md).
- Unit testbenches in CI: the register bus (counter totals and snapshots past
  the nine-bit wrap, debug reads interrupted by resets), the host link
  (return lanes trained at every offset, every credit, control frame, forward
  frame and ACK word against a model of the specification,
  runs/link_unit_tb.md), the event multiplexer (source order, shared credits,
  resets, four planted faults caught, runs/event_mux_tb.md) and the ACK
  scheduler (placement, displacement, hand-off order and content in both
  variants, four planted faults caught, runs/scheduler_tb.md).

Open:

- The storage variant meets every clock on one seed of four, and a release
  needs the committed seed and one other. On c1a58eb, seed 3 met every clock,
  seed 4 missed host_clk by 0.1 MHz (149.9), seed 2 missed host_clk (134.0)
  and seed 1, the committed seed, missed rgmii_rxc[4] (111.7), with hold clean
  and the crossing check passing on all four (runs/full_size_route_c1a58eb.md).
  host_clk's limits are now all in the return layer (its reset copy, its queue
  RAM output and its byte count), and port 4's receive reset synchronizer lands
  far from its MAC on two of eight recent seeds.
- The WAN variant has not been routed. Its ACK request tables now sit in
  block RAM, which brings it to 70,470 TRELLIS_COMB (84%) and 201 of 208 EBRs
  at 4104ca3, but the static placer's strict legalisation did not end on any
  of six seeds, nor on two seeds of the same RTL with distributed tables
  (runs/wan_route_4104ca3.md). At 6dde65f (88%) it placed legally on some
  seeds, and router1 slowed to a few thousand arcs an hour with about 150,000
  left, while router2's overuse stopped falling near 71,000 to 76,000 wires,
  half of it on the group engines' nets (runs/wan_route_6dde65f.md). Three
  different attempts have missed; the engines need a large cut.
- The ACK scheduler testbench keeps two listed misses: urgent_waiting rises a
  cycle after an urgent head word, and requests two cycles apart can displace
  the wrong entry, which the engine's one request a slot rules out
  (runs/scheduler_tb.md).
- At line rate on all eight ports with eight ports draining at once, port 7
  refused one frame (storage) or two (WAN) at the MAC at b081c98, because the
  record intake runs out of margin at that peak (full_rate is a listed miss,
  runs/line_rate.md).
- Out of context, the host link's host_clk domain misses the third in hand
  (168.8 and 182.0 MHz against 200, runs/link_ooc.md).
- Line coverage of the twenty-one scenarios is 95.0% in the storage variant
  at dd012f4, counting procedural lines only (runs/coverage_storage.md); the
  WAN variant was last measured at 94.7% before the lookup and ACK changes.
- The netlist smoke test (`make netlist-smoke`) has not run: the C++ build of
  the flat netlist takes hours (runs/netlist_smoke.md).
- Not built yet: the four-state run, RGMII and link timing budgets, RFC 7323
  timestamp checks. The crossing-bound check (tools/crossing_check.py) has read
  the routed committed states named above.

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
| `make test-link` | host link testbenches: record FIFO, return lanes at every offset, forward frames and ACK words |
| `make synth VARIANT=wan` | yosys synthesis into `build/wan/` |
| `make pack VARIANT=storage` | synthesis and nextpnr packing for the device |
| `make pnr VARIANT=storage SEED=1` | full place and route with the real LPF, then the bitstream (`FLOORPLAN=1` adds the shell regions) |
| `make full` | both variants synthesized and routed on four seeds each, for a release |
| `make full-rate VARIANT=storage` | the full-rate runs of eight ports, outside CI (about 15 minutes) |
| `make coverage VARIANT=storage` | line coverage of the twenty-one CI scenarios, outside CI |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |

`build/` holds every generated file and is never committed.

## Status

Test figures come from the CI run of commit 03b14c5 on a fresh clone
(runs/tests_03b14c5.md), the storage routes from the netlists of commits
a2bf72e, 6dde65f and 5a8594a (runs/full_size_route_a2bf72e.md,
runs/full_size_route_6dde65f.md, runs/full_size_route_5a8594a.md), the WAN
place and route attempts from the netlists of 3675e5f and 6dde65f
(runs/wan_route_6dde65f.md), out-of-context figures from the records they
name, and the full-rate figures from `make full-rate` on the RTL of commit
b081c98 (runs/line_rate.md, runs/full_rate_storage.md, runs/full_rate_wan.md),
which were not rerun after the lookup, ACK bus, host link and ACK builder
changes. The full list of what is open, with reasons, is doc/known_issues.rst.

Met:

- Both variants elaborate from one source with all 207 pins of the pin plan,
  the four PLLs and the I/O cells, and pack for the LFE5U-85F-8BG554.
- The pin plan passes tools/check_pins.py against the device database, and
  nextpnr places every receive clock on a dedicated clock input
  (runs/pin_check.md).
- The group engine matches the reference model on its fourteen engine cases
  in both variants, and on a fifteenth, with bit flips in every word group of
  the list, in the WAN variant (tb/engine).
- The top-level testbench passes all twenty-one scenarios in each variant
  against the reference model, among them a reset of every clock domain alone
  with the engine's walk over every connection, R2, R4 with one and two urgent
  ACKs, R5, R8, three second-review cases and untagged four-block ACKs whose
  IPv4 header sum carries (runs/top_tb_checks.md).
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
  the mover, SDRAM
  unit and register bus meet their clocks with a third in hand
  (runs/mem_ooc.md, runs/link_ooc.md, runs/shell_luts.md).
- The register bus testbench (`make test-regs`, in CI for both variants)
  checks the counter totals and snapshots past the nine-bit wrap of the port
  counters, and the debug read words, with resets that interrupt the copy of
  a result.
- The host link testbenches (`make test-link`, in CI) train the return lanes
  at every offset up to eleven bits and check every credit, control frame,
  forward frame and ACK word against a model of the specification; they found
  a record intake fault, now fixed (runs/link_unit_tb.md).

- The event multiplexer testbench (`make test-events`, in CI) checks the
  source order, the shared credit source of both groups, resets and the
  register handshake, and fails on each of four planted faults
  (runs/event_mux_tb.md).

Open:

- The storage variant meets every clock on one seed. The netlist of 5a8594a
  met every clock, setup and hold, on seed 3 with the flow's defaults
  (eng_clk 102.8 of 90 MHz, host_clk 150.7 of 150, sdram_clk 154.1 of 125),
  and its bitstream packs; seed 1 met every clock but host_clk (132.7 of 150);
  seeds 2 and 5 were stopped unrouted (runs/full_size_route_5a8594a.md). Hold
  is clean and the crossing check passes on both routed seeds. A release needs
  a second seed to meet every clock, and host_clk, limited by the intake's
  source choice and the replay buffer's take logic, has the least margin
  (runs/full_size_route_6dde65f.md). It packs to 61,361 TRELLIS_COMB (73%),
  48,689 flip-flops and 181 EBRs.
- The WAN variant has not been routed. It packs to 73,817 TRELLIS_COMB (88%)
  and 59,636 flip-flops at 6dde65f and places legally on most seeds, but
  router1 slows to a few thousand arcs an hour with about 150,000 left, and
  router2's overuse stops falling near 71,000 to 76,000 wires, half of it on
  the group engines' nets (runs/wan_route_6dde65f.md). The engines' interval
  logic is the congestion to cut.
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
  one routed committed state.

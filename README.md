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
| `make test-regs` | register bus testbench (counters, snapshots, reset pulses) |
| `make synth VARIANT=wan` | yosys synthesis into `build/wan/` |
| `make pack VARIANT=storage` | synthesis and nextpnr packing for the device |
| `make pnr VARIANT=storage SEED=1` | full place and route with the real LPF, then the bitstream (`FLOORPLAN=1` adds the shell regions) |
| `make full` | both variants synthesized and routed on four seeds each, for a release |
| `make full-rate VARIANT=storage` | the full-rate runs of eight ports, outside CI (about 15 minutes) |
| `make coverage VARIANT=storage` | line coverage of the twenty scenarios, outside CI |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |

`build/` holds every generated file and is never committed.

## Status

Test figures come from the CI run of commit d6bb7b9 (runs/tests_d6bb7b9.md),
resources and placement from commit ff0286f (runs/full_size_ff0286f.md,
runs/full_size_fill.md), and the full-rate figures from `make full-rate` on the
RTL of commit b081c98 (runs/line_rate.md, runs/full_rate_storage.md,
runs/full_rate_wan.md). The full list of what is open, with reasons, is
doc/known_issues.rst.

Met:

- Both variants elaborate from one source with all 207 pins of the pin plan,
  the four PLLs and the I/O cells, and pack for the LFE5U-85F-8BG554.
- The pin plan passes tools/check_pins.py against the device database, and
  nextpnr places every receive clock on a dedicated clock input
  (runs/pin_check.md).
- The group engine matches the reference model on its thirteen engine cases
  in both variants, and on a fourteenth, with bit flips in every word group of
  the list, in the WAN variant (tb/engine).
- The top-level testbench passes all twenty scenarios in each variant against
  the reference model, among them a reset of every clock domain alone with the
  engine's walk over every connection, R2, R4 with one and two urgent ACKs,
  R5, R8 and three second-review cases.
- At line rate on all eight ports with 15% out of order and four ports
  draining 14.6 KB holes at once, and at 60% of line rate, every ACK frame,
  record, delivered-pointer record and SDRAM write matches the model, no frame
  is refused, SDRAM traffic stays within 2.8 Gb/s, and no ACK leaves later
  than 960 ns after its segment (R1 at 60%, R3, R4 histogram).
- Both Murphi models pass within five minutes a run, and each of their twelve
  fault settings fails with its own error (runs/model.md).
- All three planted faults are caught by the CI checks (tests/mutations.tsv).
- Out of context, the mover, SDRAM unit and register bus meet their clocks
  with a third in hand, and the port unit on three seeds of four
  (runs/port_luts.md, runs/mem_ooc.md, runs/link_ooc.md, runs/shell_luts.md).
- The register bus testbench (`make test-regs`, in CI) checks the counter
  totals and snapshots past the nine-bit wrap of the port counters.

Open:

- Neither variant has routed. The storage variant packs to 81% of the slices'
  LUTs (67,409 TRELLIS_COMB, 180 EBRs) and router2 stops improving at about
  38,600 overused wires, with the congestion over the engines' one-cycle bucket
  compare and the ACK path of the ports. The WAN variant fits since ff0286f
  (76,966 TRELLIS_COMB, 92%), but the placer's strict legalisation did not
  finish on two seeds (runs/full_size_ff0286f.md). The placer estimates no
  clock near its target (eng_clk about 59 MHz against 90, host_clk 71 to 82
  against 150).
- At line rate on all eight ports with eight ports draining at once, port 7
  refuses one frame (storage) or two (WAN) at the MAC, because the record
  intake runs out of margin at that peak (full_rate is a listed miss,
  runs/line_rate.md).
- Out of context, the port unit misses rgmii_rxc on one seed of four
  (runs/port_luts.md), and the host link's host_clk domain misses the third in
  hand (runs/shell_luts.md). Both group engines meet 120 MHz on every seed
  run (runs/engine_ooc.md).
- Line coverage of the twenty scenarios is 94.7% in both variants, counting
  procedural lines only (runs/coverage_storage.md).
- The netlist smoke test (`make netlist-smoke`) has not run: the C++ build of
  the flat netlist takes hours (runs/netlist_smoke.md).
- Not built yet: the four-state run, RGMII
  and link timing budgets, RFC 7323 timestamp checks. The crossing-bound check
  exists (tools/crossing_check.py) but has no routed committed state to read.

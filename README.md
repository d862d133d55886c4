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
| `make synth VARIANT=wan` | yosys synthesis into `build/wan/` |
| `make pack VARIANT=storage` | synthesis and nextpnr packing for the device |
| `make pnr VARIANT=storage SEED=1` | full place and route with the real LPF, then the bitstream |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |

`build/` holds every generated file and is never committed.

## Status

Test figures come from the CI run of commit 34ea38c (runs/tests_34ea38c.md),
resources and placement from commit f27e466 (runs/full_size_f27e466.md). The
full list of what is open, with reasons, is doc/known_issues.rst.

Met:

- Both variants elaborate from one source with all 207 pins of the pin plan,
  the four PLLs and the I/O cells, and pack for the LFE5U-85F-8BG554.
- The pin plan passes tools/check_pins.py against the device database, and
  nextpnr places every receive clock on a dedicated clock input
  (runs/pin_check.md).
- The group engine matches the reference model on all twelve engine cases in
  both variants (tb/engine).
- The top-level testbench passes nineteen of twenty scenarios in each variant
  against the reference model, among them every domain reset alone but the
  engine's, R2, R4 with one and two urgent ACKs, R5, R8 and three
  second-review cases. reset_eng is a listed miss.
- Both Murphi models pass within five minutes a run, and each of their twelve
  fault settings fails with its own error (runs/model.md).
- All three planted faults are caught by the CI checks (tests/mutations.tsv).
- Out of context, the port unit, mover, SDRAM unit and register bus meet their
  clocks with a third in hand (runs/port_ooc.md, runs/mem_ooc.md,
  runs/link_ooc.md).

Open:

- The WAN variant needs 117% of the device's LUTs and cannot be placed.
- The storage variant needs 86% of the LUTs (72,761 against an estimate of
  52,500). No committed state has been routed, and the one trial route missed
  tx_clk, sdram_clk, host_clk and eng_clk (runs/pnr_trial_storage.md).
- Out of context, the group engine and the host link's host_clk domain miss
  the third in hand (runs/engine_ooc.md, runs/link_ooc.md).
- After an eng_clk reset alone the engine does not report its connections as
  failed (tests/known_misses.txt).
- Not built yet: floorplan regions, full-rate runs, coverage, the netlist
  smoke test, the four-state run, the crossing-bound check, RGMII and link
  timing budgets, RFC 7323 timestamp checks.

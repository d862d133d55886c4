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

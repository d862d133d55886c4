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
| doc/ | specification, interface, pin plan, clock and reset plan, I/O timing budgets, floorplan, review table, test plan, known issues, release notes |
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
| `make test-scheduler` | ACK scheduler testbench in both variants (placement, displacement, hand-off order and content) and the owed register testbench (`make test-owed`) |
| `make test-ack` | ACK builder testbench in both variants, every byte against frames computed from the specification |
| `make test-port` | one port unit in both variants: a request held in the crossing register through tx_clk and eng_clk resets |
| `make test-link` | host link testbenches: record FIFO, return lanes at every offset, forward frames and ACK words |
| `make synth VARIANT=wan` | yosys synthesis into `build/wan/` |
| `make pack VARIANT=storage` | synthesis and nextpnr packing for the device |
| `make pnr VARIANT=storage SEED=1` | full place and route with the real LPF, then the bitstream (`FLOORPLAN=1` adds the shell regions) |
| `make full` | both variants synthesized and routed on four seeds each, for a release (`PNR_TIME_LIMIT=3h` stops a run that has not finished, which then fails) |
| `make full-rate VARIANT=storage` | the full-rate runs of eight ports with a resending sender, outside CI (about 17 minutes, WAN 26) |
| `make coverage VARIANT=storage` | line coverage of the CI scenarios, outside CI |
| `make netlist-smoke VARIANT=storage` | the smoke scenario on the mapped netlist, outside CI (about 22 minutes) |
| `make four-state VARIANT=storage` | 60 us of the mapped netlist in Icarus with register accesses and frames on port 0, checking every control pin and register word for x and z, outside CI (about 16 minutes after synthesis) |
| `make crossing-structure VARIANT=storage` | every clock crossing of the mapped netlist checked for a listed synchronizer, outside CI |
| `python3 tools/logic_depth.py build/storage/toe_top.json --clock host_clk` | LUT levels in front of each flip-flop of a clock in the mapped netlist (`--trace CELL` prints one path), outside CI |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |

`build/` holds every generated file and is never committed.

## Status

Release 1.0 is commit 019f11c (doc/release_notes.rst, runs/release_1_0.md).
The figures below come from runs of 501907b, which shortens the host link and
register bus paths that limited the storage seeds of 3b8e8ec
(runs/host_link_paths_501907b.md): place and route, coverage, the netlist smoke
and four-state runs and the crossing checks (runs/full_size_route_501907b.md),
and the CI run of 501907b (runs/tests_501907b.md). Later commits add a report
tool, a time limit in the record FIFO testbench, run records and documents; CI
passed on 64fa315 as well (runs/tests_64fa315.md), and the commits after it add
that record and change the wording of documents only.
The full list of what is open, with reasons, is doc/known_issues.rst.

Met:

- Both variants elaborate from one source with all 207 pins of the pin plan,
  the four PLLs and the I/O cells, and pack for the LFE5U-85F-8BG554
  (runs/pin_check.md).
- Every external interface has a timing budget with its assumed figures
  marked (doc/io_timing.rst), and tools/io_budget.py recomputes them in CI.
- CI: 17 checks and 41 top-level scenarios in each variant against the
  reference model, with no listed miss, in about 19 minutes on a loaded
  machine (501907b) and 15 on an idle one (64fa315). The engine steps include a reset testbench that places an eng_clk
  reset at every cycle of a request (144 trials a variant).
- Line rate: every full-rate scenario refuses nothing in both variants, at
  949 Mb/s and at 1.488 Mpps a port with 15% out of order, WAN also with three
  holes a connection, and every connection is delivered complete, in order
  and once, with a sender that resends refused and lost segments
  (runs/full_rate_019f11c.md; on 3ed5cca full_rate, full_rate_small and
  full_rate_drains were rerun in both variants and full_rate_holes in WAN).
- Resets of host_clk, tx_clk, eng_clk and a port's receive domain keep drain
  records, control frames and frame records whole, an eng_clk reset gives no
  index the state of another, and an out-of-order segment
  behind a full-size one is acknowledged within 2 us (at most 529 ns measured).
- Hash table slots carry check bits (EXC_HASH and hash_failed); a FIN is taken
  when it lands on RCV.NXT after a partial segment; the peer's ACK and window
  of a ring or dropped segment reach the host at once; a displaced ACK is owed
  and the model replays owed steps; a host FIN through the control path is
  checked end to end.
- The storage variant meets the release rule on 501907b: seeds 1 (committed,
  host_clk 155.4, eng_clk 90.4 MHz), 2 and 3 meet every clock, setup and hold,
  and pack their bitstreams; seed 4 misses host_clk at 146.7 MHz. The crossing
  check passes on every routed seed.
- Line coverage 95.5% (storage) and 95.7% (WAN) on 501907b; the smoke scenario passes
  on both mapped netlists; the four-state run passes in both variants with both flop
  models; every clock crossing of both mapped netlists passes through a listed
  synchronizer.
- The group engines meet 120 MHz out of context (runs/engine_ooc_owed.md).
- All planted faults of tests/mutations.tsv are caught by the CI checks.

Open:

- Storage margins are thin: the committed seed keeps 0.4% at eng_clk (an
  interval RAM block placed across the die from its write data), seed 2 keeps
  0.5% at host_clk, and seed 4 misses host_clk through the host link's return
  layer (runs/full_size_route_501907b.md).
- The WAN variant does not finish routing: the four seeds of 501907b were
  stopped by the three-hour limit with 93,094 to 159,873 arcs left, on a
  machine shared with up to twenty other runs
  (runs/full_size_route_501907b.md), and no WAN clock
  figure after routing or WAN bitstream exists. The congestion is on the ACK
  request path from the engines to the ports (runs/wan_route_heap_c4a8f17.md).
- The WAN variant packs to 79.8% of the LUT sites against its 76%.
- The shell is not held in fixed regions: three forms of the regions failed to
  finish placement (runs/floorplan_c4a8f17.md).
- The host link's host_clk domain reaches 168.6 to 176.7 MHz out of context
  on 501907b against 200 (best earlier figure 187.1, runs/link_unit_tb.md).
- A run of three out-of-order minimum-size segments of different connections on
  one port cannot meet the 2 us ACK bound, a limit of the wire, and the WAN
  second ACK meets it with no margin in the latency table.
- The I/O timing budgets rest on assumed figures, and the RGMII receive and
  left forward lanes keep 0.1 and 0.02 ns on them.
- The SDRAM is not on the bottom edge that the board requires. That edge has
  only 14 free pins, so 43 of the 57 SDRAM pins are in bank 6 on the left edge.
- Reset hazards found by reading and in a unit simulation are listed in
  doc/known_issues.rst and not mended: units of sdram_clk and host_clk can take
  an asynchronously asserted reset on different edges, and a port's request
  crossing is cleared on its two sides with a skew that, if routing made it
  large enough, could send one mixed ACK.
- Not built yet: RFC 7323 timestamp checks.

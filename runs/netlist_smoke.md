# Smoke scenario on the synthesized netlist, storage variant

We run the top-level smoke scenario (tests/cases/top/smoke.txt) on the mapped netlist of
the storage variant, outside CI, with `make netlist-smoke VARIANT=storage`. The target
synthesizes with flow/netlist.tcl, which reads the sources as flow/synth.tcl does, runs
`synth_ecp5 -nowidelut` and writes the mapped design with `write_verilog -noattr`. Verilator
then builds tb/top/tb_top.sv with `TOE_NETLIST` against that netlist instead of the RTL,
and tb/top/run.py runs and checks the scenario as in CI. Everything is placed in
build/netlist/storage/.

## What is simulated

The simulated netlist departs from the one `make synth` writes in two ways, and both are
needed to run the testbench at all:

- It is synthesized with `TOE_SIM_CLOCKS`, so the four PLLs are replaced by the testbench
  clocks and the power-on counter runs 16 clk25 cycles instead of 1,024. The PLL model in
  tb/models passes CLKI through without frequency or phase, so it cannot drive the
  scenario.
- The engine trace and the handshakes it pairs with (`eng_rst`, `summary_valid`,
  `summary_ready`, `summary`, `event_valid`, `event_ready`, `event_in` and the five
  `trace_*` nets) are made outputs of toe_top with `expose` before synthesis. The trace
  feeds only the testbench, so synthesis would otherwise remove it, and the checker
  derives every expected record, ACK frame and SDRAM write from it.

Every other net is mapped as in the release flow. The stat of the run lists 51,030 LUT4,
57,095 TRELLIS_FF, 5,347 CCU2C, 1,562 TRELLIS_DPR16X4, 164 DP16KD and 14 PDPW16KD
(build/netlist/storage/synth_stat.txt). The simulation is zero-delay and two-state, so it
would check the mapping and the block RAM use, not timing and not unknown values.

## Cell models

| Cell | Count | Model |
|---|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | 115,034 | yosys common_sim.vh and ccu2c_sim.vh, read in place |
| DP16KD | 164 | tb/models/ecp5_netlist_sim.sv (the yosys cells_sim.v has only a black box) |
| PDPW16KD | 14 | tb/models/ecp5_netlist_sim.sv (no yosys model) |
| TRELLIS_IO | 32 | tb/models/ecp5_netlist_sim.sv (Verilator refuses the yosys one, see below) |
| `$_TBUF_` | 4 | yosys simcells.v, read in place |
| IDDRX1F, ODDRX1F, ODDRX2F, IDDRX2F, DELAYF, ECLKSYNCB, CLKDIVF | 118 | the existing models in tb/models |

Three problems had to be solved before Verilator accepted the netlist, each in the target:

- The yosys ECP5 models are included from cells_sim.v, whose own DP16KD is an empty black
  box. The target reads the included files directly and the DP16KD and PDPW16KD models are
  the project's.
- write_verilog leaves the four QSPI tristate buffers as `$_TBUF_` cells, which need the
  yosys gate library.
- synth_ecp5 places TRELLIS_IO cells on the 32 SDRAM DQ pins. The yosys model compares T
  with z, and Verilator stops with "Unsupported: tristate in top-level IO: 'T'". The
  project's model is read first and replaces it, because Verilator keeps the first
  definition of a module (`-Wno-MODDUP`).

## Checks

The target runs the full checker of the smoke scenario on the netlist run: the replay of
both engine traces in the reference model, the host records and the delivered pointer,
the ACK frames on all eight ports, the SDRAM writes, the port counters read over the
register port against the frames sent, the link-up expectation, and the error counts of
the host ASIC and SDRAM models. None of these has run on the netlist yet (see Run). The
testbench checks that read internal nets cannot run, since the flattened netlist has no
such names. With `TOE_NETLIST` they are left out and the testbench log lists them on
`skipped` lines, which the checker prints as notes:

- the reset rules, the first access after each release and the domain reset marks;
- the comparison of the counters, status and ECC counts read over the register port with
  the internal counters;
- the queue level check, the stage rates and the throughput counts.

## Run

The first complete attempt of `make netlist-smoke VARIANT=storage` on four cores did not
finish in the time available. It stopped in the C++ compilation of the Verilator model,
before the scenario started.

| Step | Command | Time | Result |
|---|---|---|---|
| Synthesis and netlist | yosys -c flow/netlist.tcl | 9 min 42 s | 1,420,857 lines, one flat module |
| Verilation | verilator --binary --timing -j 4 | about 9 min 30 s | 241 C++ files of 265 MB and a 30 MB header |
| Precompiled headers | make in build/netlist/storage/obj | 2 min 10 s | two headers of 232 MB |
| C++ compilation, -Os | make in build/netlist/storage/obj | stopped | none of the first four files done after 3 min |
| Smoke scenario | python3 tb/top/run.py storage build/netlist/storage smoke | not reached | |

Verilator accepted the netlist and the testbench with `TOE_NETLIST`, so the trace
macros resolve against the exposed ports. At the measured rate the 241 files take more
than two and a half hours on four cores, so we stopped the build. No result of the scenario on the netlist exists yet, and the release
item (the smoke test passes on the synthesized netlist) stays open. The RTL run of the
same scenario takes 15 s for 262 us of simulated time. The target gives the netlist run a
wall-clock limit of 7,200 s, and a run that passes it fails.

The size comes from the flat netlist. read_slang hands the design to yosys with every
unit but sdram_unit already inlined into toe_top, and synth_ecp5 flattens the rest, so
every LUT4 and TRELLIS_FF instance of the eight port units and the two engines is
compiled separately. The following would shorten the build, in the order we would try
them:

- compile the C++ with `OPT_FAST=-O0 OPT_SLOW=-O0`, which trades simulation speed for
  compile time;
- turn the mapped LUT4, CCU2C and TRELLIS_FF cells back into plain logic in yosys before
  `write_verilog`, so that Verilator sees expressions rather than 115,000 instances;
- keep the hierarchy of the repeated units, so that Verilator compiles each unit once
  (this needs read_slang to keep those modules apart).

## Model check

The DP16KD model was checked on its own in a scratch testbench (not in the repository):
20,000 random cycles against a reference array, one cell in the 36-bit mode with lane
enables (port A writes, port B reads) and one in the 9-bit mode written and read on both
ports with READBEFOREWRITE. It passed, and with a wrong expected value planted at cycle
5,000 it failed with "x9 A read 14: 042, expected 142". The PDPW16KD model and the
TRELLIS_IO model were not checked on their own.

## Testbench in the RTL build

The changes to tb/top/tb_top.sv only take effect with `TOE_NETLIST`. Without it the
trace macros expand to the same hierarchical names as before. `make -f tb/top/top_tb.mk
VARIANT=storage test-top-lint` passes, and tb/top/check.py, with its new note for
`skipped` lines, still passes the CI run of the smoke scenario.

We rebuilt the RTL testbench in a folder of its own and ran the scenario:

```
make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_BUILD=$PWD/build/netlist/rtl_storage test-top-build
python3 tb/top/run.py storage build/netlist/rtl_storage smoke
PASS top/smoke storage (15 s simulated)
    check: 71 segments, 70 frames sent, 79 records (0 aborted), 0 SDRAM writes
```

Both engine traces are byte for byte those of the CI run in build/tb_top/storage/smoke.

## Weaknesses

- The netlist is simulated with testbench clocks and with the trace ports added, so it is
  not exactly the netlist that is placed and routed.
- The block RAM models follow the logical bit order. Where the 36-bit data lanes sit in
  the EBR, and the output bit order of PDPW16KD, were not compared with the vendor's
  memory documentation, so a swapped half would not be seen.
- The replacement of the yosys TRELLIS_IO model relies on the order of the files, with
  the duplicate-module warning switched off.
- The simulation is zero-delay and two-state. It says nothing about timing and hides
  unknown values.
- The checks that read internal nets (see above) do not run on the netlist.
- The testbench takes element 0 of a flattened unpacked array (`summary`, `event_in`,
  `trace_kind`, `trace_port`, `trace_conn`) from the most significant bits. We confirmed
  that order on a small module through read_slang and `expose`, not on this netlist. A
  wrong order would show as a failed replay, not as a pass.
- The WAN variant of the target was not tried.

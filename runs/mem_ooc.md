# Mover and SDRAM unit, out-of-context timing and SDRAM bandwidth

We synthesize `mover` and `sdram_unit` alone and place and route each out of
context, every clock a third above its frequency. The pre-pack script
`rtl/mem/mem_ooc_clocks.py` sets the clocks:

| Clock | Net | Constraint |
|---|---|---|
| engine | `clk` (mover), `eng_clk` | 120 MHz |
| SDRAM | `sdram_clk`, `sdram_clk_rd` | 166 MHz |
| host-link words | `host_clk` | 200 MHz |

Commands (run name `mem-ooc VARIANT seed N`, N = 1 to 4, the two units side by side):

```
make -f rtl/mem/mem.mk mem-ooc-synth MEM_VARIANT=storage|wan
make -f rtl/mem/mem.mk mem-ooc MEM_VARIANT=storage|wan MEM_SEED=N -j2
```

The first runs yosys `read_slang` and `synth_ecp5 -nowidelut`, the second
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`.
An I/O register cannot be packed without its pad, so the out-of-context
netlist drops the `syn_useioff` attribute (the pin registers become fabric
flops) and the ODDRX1F that forwards the SDRAM clock. The pin-to-register
paths are left to the top-level run.

## Results

Every seed of both variants meets every clock after routing.

| Variant | Seed | mover `clk` | `eng_clk` | `sdram_clk` | `host_clk` |
|---|---|---|---|---|---|
| storage | 1 | 128.0 | 152.2 | 172.9 | 278.3 |
| storage | 2 | 131.5 | 165.0 | 190.1 | 280.3 |
| storage | 3 | 135.0 | 171.9 | 187.2 | 241.2 |
| storage | 4 | 131.1 | 175.0 | 179.8 | 233.0 |
| WAN | 1 | 129.9 | 160.4 | 185.1 | 269.5 |
| WAN | 2 | 126.4 | 186.4 | 199.2 | 267.2 |
| WAN | 3 | 127.9 | 192.4 | 190.3 | 242.2 |
| WAN | 4 | 126.0 | 159.8 | 195.1 | 251.9 |

All figures are MHz. The last three columns are the SDRAM unit.

Resources, storage variant, from the seed 1 logs (the WAN variant differs by
at most 60 cells):

| Unit | LUT4 (logic, carry, RAM) | Flops | EBR | Instances |
|---|---|---|---|---|
| mover | 1,856 (1,398, 272, 186) | 962 | 2 | 2 |
| sdram_unit | 3,301 (1,915, 1,014, 372) | 2,377 | 4 | 1 |

The requirements estimate 3,000 LUTs and 4 EBRs for the reassembly buffer and
SDRAM controller. The SDRAM unit alone takes 3,301 LUT4s, 10% more, mostly
in the carry chains of the pointer, stamp and ring-range compares of the
write-order checks. The two movers add 3,712 LUT4s and 4 EBRs (the verdict
queues), which the architecture's memory table does not list, so the EBR
total becomes 172 of 208.

The crossings are short in every run. The worst routed delays over the eight
SDRAM unit runs are 1.38 ns from `eng_clk` to `sdram_clk`, 1.48 ns back,
1.27 ns from `sdram_clk` to `host_clk`, 1.13 ns back, 1.39 ns from `host_clk`
to `eng_clk`, and 1.25 ns from the capture register on `sdram_clk_rd` to
`sdram_clk`.

## Closure

The first complete netlists failed on seed 1: the mover at 78.4 MHz,
`sdram_clk` at 109.4 MHz and `host_clk` at 134.6 MHz.

- The block RAMs answered 4.26 ns after the clock, and the verdict, the
  staged write word and the drain record word went straight into logic. The
  mover now registers the verdict before decoding it. The write and read
  queues are `mem_ram`, two PDPW16KD with the EBR output register, whose data
  leaves 0.74 ns after the clock.
- The mover committed a verdict from the adder that counts words in flight.
  It now commits on the last word of the verdict, with the pointers waiting in
  a small FIFO beside the words.
- In the SDRAM unit the write-order checks, the burst cut and the scheduler
  decision were each a chain of adders and compares. The checks now run in
  three register stages, the cut in three, and the next access is chosen a
  cycle ahead from registered flags, with the row state of both candidates
  registered while they wait.
- Gray codes were decoded in one ripple of XORs, and the drain record port
  sat behind a FIFO whose valid came from a level subtraction. The codes are
  decoded in two stages (`gray_sync`), and the port now presents one word at
  a time from the EBR output register.

## SDRAM bandwidth

The controller keeps one open row per bank and issues one command a cycle
with burst length 1, so every word carries its own column and DQM and an
access stops on any word boundary without a burst terminate. Ring writes come
in entries of at most 256 bytes and drains in bursts that end on a 512-byte
ring boundary, so neither crosses a 2 KB row. Cycles for one 1,460-byte
out-of-order segment, written and later drained, at a random ring offset:

| Item | Cycles |
|---|---|
| WRITE commands, 184.4 ring words of 8 bytes | 369 |
| READ commands, 3.85 bursts from an even SDRAM word | 372 |
| Row changes, 1.7 for the write and 1.7 for the drain, at 7 cycles each | 24 |
| Start of 6.7 write entries and 3.85 bursts, and the idle cycle after a burst | 30 |
| READ to WRITE turnaround, 5 cycles, twice | 10 |
| Refresh, about 15 cycles every 800 to 975 | 14 |
| Total | 819 |

That is 2,920 bytes in 819 cycles at 125 MHz, 3.57 Gb/s usable. The
development testbench of the unit (not in the repository, run `bandwidth`:
400 such segments and 400 drains over both groups, every port ready) took
329,390 cycles in the storage variant and 329,774 in the WAN variant, 823 a
segment, which measures 3.55 Gb/s. The 2.28 Gb/s of
the requirements use 64% of it, against 4.0 Gb/s peak and the 2.8 Gb/s the
architecture assumed. Minimum-size segments are bound by commands, not bytes:
15% of 11.9 Mpps is 1.79 M segments a second, each about 15 cycles to write
and at most 14 to drain, which keeps the controller 42% busy.

The timing figures are assumed for a grade-7 part and are named localparams
in `sdram_unit.sv`: tRCD 3 cycles (20 ns), tRP 3 (20 ns), tRAS 6 (42 ns), tRC
8 (63 ns), tWR 2 clocks, tRFC 9 (70 ns), tMRD 2 clocks, CAS latency 3. A
refresh is requested 800 cycles after the last and is issued before 975
(7.8 us), which an elaboration check in the unit ties to its longest access.

## Mover throughput

A group at line rate on four ports moves 4 x 949 Mb/s of payload. The
development testbench of the mover (run `full`: 2,000 frames of 1,514 bytes,
all kept for the host, every port ready) took 194.3 cycles a frame, against
the 276.8 cycles of four ports of full-size frames at 90 MHz. That is
5.41 Gb/s of payload. The port FIFO is read once a cycle, and realignment
costs one extra read a frame and one header word a 256-byte ring entry. Run
`minimum` (4,000 frames of 60 bytes, mixed verdicts) took 12.0 cycles a frame
against 15.1.

## Checks seen to fail

The development testbenches stop on any error of the SDRAM model, of the
record, ring and drain checks, and of the final ring contents. Each of these
changes to copies of the SDRAM unit was caught:

| Change | Caught by |
|---|---|
| write-order overlap check removed | drain payload compare |
| drain stamp ignored | drain payload compare |
| tRCD of 2 cycles | model, tRCD violated |
| tRP of 2 cycles | model, tRP before REFRESH violated |
| tRFC of 7 cycles | model, tRFC violated |
| mode register with CAS latency 2 | model, CAS latency 2 above 100 MHz |
| refresh requested at 990 cycles | elaboration check of the unit (yosys and Verilator lint) |
| the same with the interval raised past it | model, no refresh for 7,816 ns |
| READ-to-WRITE turnaround of 3 cycles | model, write data collides with read data |
| no rollback of the write-queue reader on an `sdram_clk` reset | testbench time-out |

A tRAS of 5 cycles and a tWR of 1 clock went unnoticed, because the
controller never precharges a bank sooner than 6 cycles after its ACTIVE or
2 clocks after its last WRITE anyway. The model's tRAS and tWR checks, its
initialization order checks and the access to a closed bank were each seen
to fire in a short direct sequence against the model alone.

## Not checked

- The pin-to-register paths and the read capture window. They depend on the
  pin plan and the phases of `sdram_clk_pin` and `sdram_clk_rd`, and
  `READ_LATENCY` (5) assumes the 180 and 27 degree phases of `toe_clocks`.
- Packing of the pin registers was seen only in a pack-only run of a wrapper
  with the SDRAM pins of `constr/toe.lpf`: the command, address, DQM, data
  and output-enable registers and the clock ODDRX1F went into the I/O cells.
  The read capture register stays in the fabric, because an I/O cell takes one
  clock and the output side of the DQ pads runs on `sdram_clk`.
- The behaviour of the PDPW16KD output register is taken from the primitive's
  description. No simulation model of it was run.

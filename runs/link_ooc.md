# Host link and register bus, out-of-context timing

We synthesize `host_link` and `reg_bus` alone and place and route each out of context,
with every clock a third above its target. The clocks are set by the pre-pack script
`rtl/link/link_ooc_clocks.py`:

| Clock | Net | Constraint |
|---|---|---|
| host-link word clock, right side | `host_clk` | 200 MHz |
| host-link word clock, left side | `host_clk_l` | 200 MHz |
| edge clocks | `host_eclk`, `host_eclk_l` | 400 MHz |
| engine clock | `eng_clk` (host_link), `clk` (reg_bus) | 120 MHz |

Commands (run name `link-ooc storage seed N`, N = 1 to 4, the two units side by side):

```
make -f rtl/link/link.mk link-ooc-synth
make -k -f rtl/link/link.mk link-ooc LINK_SEED=N -j2
```

The first runs yosys `read_slang` and `synth_ecp5 -nowidelut`, the second
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`. The
target fails while `host_clk` misses its constraint, so `-k` lets the register bus run
as well.

nextpnr cannot place I/O logic without its pad out of context, so this run takes the
ODDRX2F, IDDRX2F and DELAYF cells from `rtl/link/link_ooc_cells.sv` as fabric flops. In
the real design no fabric logic runs on the edge clocks, so the 400 MHz constraints
have nothing to time here; the paths from the fabric into the I/O cells are left to the
top-level run.

## Results

`host_clk` misses 200 MHz on every seed. It meets its 150 MHz clock on every seed.
Every other clock meets its constraint.

| Seed | `host_clk` (MHz) | `host_clk_l` (MHz) | `eng_clk` (MHz) | reg_bus `clk` (MHz) |
|---|---|---|---|---|
| 1 | 175.8 | 313.9 | 195.5 | 170.4 |
| 2 | 178.1 | 281.0 | 180.0 | 151.5 |
| 3 | 176.9 | 298.4 | 201.7 | 156.2 |
| 4 | 182.8 | 296.9 | 202.9 | 152.2 |

From the seed 1 logs:

```
Info:     Total LUT4s:      7445/83640     8%      (host_link)
Info:         logic LUTs:   5197/83640     6%
Info:         carry LUTs:   1036/83640     1%
Info:           RAM LUTs:    808/10455     7%
Info:          RAMW LUTs:    404/20910     1%
Info:      Total DFFs:      4438/83640     5%
Info: 	              DP16KD:       4/    208     1%
Info:     Total LUT4s:      2987/83640     3%      (reg_bus)
Info:      Total DFFs:      2852/83640     3%
```

The WAN variant (`LINK_VARIANT=wan`, seed 1) gives the same host_link netlist and
figures. Its register bus holds sixteen interval entries of a debug read instead of four
and grows to 4,383 LUT4s and 3,620 flops, at 146.7 MHz against 120 MHz.

## The missed constraint

On three of the four seeds the worst `host_clk` path lies inside the shared gray-pointer
FIFO, on the write side of the control-frame crossing to `eng_clk` (seed 4):

```
clk-to-q  0.40  return_layer.control_held ... (FIFO write_pointer)
logic     ...   full check: gray-to-binary conversion, subtraction, compare
setup           return_layer.control_crossing.write_gray  (CE)    5.47 ns
```

The FIFO decodes the synchronized read pointer from Gray code one bit after the other,
subtracts it and compares the difference with the depth, and that result gates the
write enable of the storage and both write pointers. It is about 5.5 ns after placement.
The other seed's worst path (seed 2, 5.61 ns) is the lookup of the record intake, from
a registered per-entry compare through the eligibility of a waiting record. Below these,
the paths of 5.0 to 5.5 ns are spread over the intake, the return-frame decoder and the
return-lane training machine, four or five LUTs deep, with routing hops of 0.8 to
1.5 ns on the most loaded nets.

The first complete run reached 69 MHz. Its worst path ran from the replay buffer's room
computation through the framer's ready into the selection of the record intake. The
changes that followed were each checked with the development testbench after they were
made. The figures come from the same synthesis and placement commands run by hand, on
seed 1 or seeds 1 and 2, some with the clocks set by an LPF file instead of the
pre-pack script, and show the trend only.

| Change | `host_clk` (MHz) |
|---|---|
| first run | 69.1 |
| CRC written as parity of fixed bit sets instead of the bit-serial loop | 97.8 |
| training sweep split over more states, replay room registered | 102.9 to 110.8 |
| tracker entries updated in place, intake outputs and inputs through skid registers, registered lookup | 124.6 to 151.5 |
| return words decoded over two stages, ack check in two stages, unpacker acting every other cycle | 156.5 to 170.7 |
| output formatter picking words two cycles ahead, replay buffer without read-write collision logic | 173 to 181 |
| return-frame decoder written as events of registered flags, registered writes into the queues | 175.8 to 182.8 (four seeds) |

## Arithmetic against the estimate

The requirements estimate the host link and register bus together at 2,500 LUTs and 4
block RAMs. The block RAMs agree (the replay buffer, 1,024 x 72). The LUTs do not:
10,432 LUT4s (7,445 + 2,987), of which 1,212 are distributed RAM. Where they go, from
separate synthesis of the parts:

| Part | LUT4s | Why |
|---|---|---|
| record intake, tracker, skid stages | 2,735 | three sources with header stages, 16 tracker entries with lookups from three sources, two 16-word crossings |
| return link layer | 2,333 | CRC-48 in two stages, 128-word receive queue (756 in distributed RAM), byte repacking of control frames, two crossings |
| transmitter | 1,341 | CRC-72 and its ACK word, prefetch, training words |
| return-lane training | 573 | pattern search of 16 offsets on three lanes, sweep, word extraction |
| framer and replay pointers | 358 | |
| lane crossing to the left side | 68 | |
| register bus | 2,987 | snapshot of 40 counters (1,280 flops) read through a 40-way multiplexer, 288-bit event staging, debug read result (128 + 4 x 64 bits) |

The parts were synthesized one at a time with the same flow; a LUT4 count here is logic
LUTs plus two for each carry cell plus six for each 16 x 4 distributed RAM, as nextpnr
counts them. They add up to the unit's 7,445 within 40.

We did not cut logic to meet the estimate. Most of the register-bus flops hold the
counter snapshot; reading the counters live instead would remove them but lose a
consistent snapshot.

## Not checked here

- The paths between the fabric and the I/O cells, the I/O cells themselves, and the
  edge clocks.
- Crossings between `host_clk`, `host_clk_l` and `eng_clk` are reported by nextpnr as
  separate clock pairs; their routed delays were not collected.
- Hold times (out-of-context runs report setup only).

## Record intake choice, dd012f4

The intake fix of 7dcbfbf put the present header count in front of the choice.
Out of context (`make -k -f rtl/link/link.mk link-ooc LINK_SEED=1`, and 2) the
choice became host_clk's worst path on seed 2, header_count through the choice
into update_slot (5.86 ns, 170.6 MHz; seed 1 186.3 MHz). With the waiting flags
registered again and dropped in the edge that empties the stage (dd012f4):

| Seed | host_clk (200 MHz) | host_clk_l (200 MHz) | eng_clk (120 MHz) |
|---|---|---|---|
| 1 | 168.8 | 293.6 | 206.7 |
| 2 | 182.0 | 286.7 | 246.5 |

The worst host_clk path of seed 1 is now the record FIFO's fetch into the
enable of its crossing RAM (5.92 ns), the limit found before; the choice is
not on it. host_clk still misses the third in hand and meets its 150 MHz
clock.

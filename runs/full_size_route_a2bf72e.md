# Storage variant routed with and without timing-driven placement, netlist of a2bf72e

The netlist of a2bf72e carries the four fixes that the routes of 9c900d2
called for: a registered stage in the event multiplexer, a second skid between
the intake and the replay buffer, gray decoding as one reduction a bit, and a
flop driving each software reset request. We routed it on four runs side by
side, two with the static placer without timing weight as before and two with
its timing weight on. Every run routed. Timing-driven placement met every
receive clock but one, met tx_clk with a fifth in hand, and on seed 5 met
eng_clk for the first time. No run met every clock, so nextpnr stopped with an
error after routing and wrote no bitstream. Hold is clean on every run.

Command, one run a process (run tags `-nt` and `-td`):

    NETLIST=build/storage/net_a2bf72e.json ROUTER=router1 PNR_THREADS=1 \
      PLACER_ARGS="--placer static [--no-tmdriv]" bash flow/pnr.sh storage <seed>

| Run | Placer | Router1 s |
|---|---|---|
| seed 2 | static, timing-driven | 3,095 |
| seed 5 | static, timing-driven | 3,683 |
| seed 1 | static, no timing weight | 5,407 |
| seed 5 | static, no timing weight | 8,123 |

## Clocks after routing (MHz)

| Clock | Target | Seed 2, timing | Seed 5, timing | Seed 1, no timing | Seed 5, no timing |
|---|---|---|---|---|---|
| rgmii_rxc[0] | 125 | 126.7 | 142.2 | 113.5 missed | 111.8 missed |
| rgmii_rxc[1] | 125 | 177.8 | 130.7 | 145.8 | 145.2 |
| rgmii_rxc[2] | 125 | 157.8 | 133.7 | 165.0 | 84.6 missed |
| rgmii_rxc[3] | 125 | 158.7 | 142.1 | 153.9 | 137.5 |
| rgmii_rxc[4] | 125 | 127.6 | 124.7 missed | 144.9 | 146.5 |
| rgmii_rxc[5] | 125 | 149.1 | 138.4 | 152.2 | 128.0 |
| rgmii_rxc[6] | 125 | 154.2 | 168.3 | 130.1 | 124.9 missed |
| rgmii_rxc[7] | 125 | 139.8 | 159.3 | 147.9 | 126.8 |
| tx_clk | 125 | 154.1 | 153.7 | 111.4 missed | 113.1 missed |
| sdram_clk | 125 | 109.6 missed | 105.3 missed | 127.9 | 119.0 missed |
| host_clk | 150 | 122.2 missed | 128.1 missed | 84.7 missed | 81.7 missed |
| host_clk_l | 150 | 254.5 | 250.9 | 273.8 | 259.9 |
| eng_clk | 90 | 78.9 missed | 92.5 | 70.2 missed | 63.6 missed |
| clk25 | 25 | 177.9 | 164.9 | 133.2 | 134.4 |

Against the best seed of 9c900d2, eng_clk rose from 69.4 to 92.5 MHz and
host_clk from 102.8 to 128.1 MHz. The untimed placer still splits a port's
transmit logic across half the die (port 1 on seed 1 runs from column 49 to
column 97), which the timing-driven runs do not. Resources of the timing-driven
runs: 61,945 TRELLIS_COMB of 83,640, 49,489 TRELLIS_FF, 1,202 TRELLIS_RAMW, 181
DP16KD of 208, 4 EHXPLLL, 185 TRELLIS_IO, 16 DCCA.

The crossing check (37 paths) passes on the timing-driven runs and on seed 1,
and fails on seed 5 without timing weight, where the crossing from eng_clk to
host_clk takes 9.05 ns against 6.67. There the software reset request runs to
the host_clk synchronizer's reset gate at (111,32) and on to its last flop at
(31,59), since the untimed placer put the synchronizer's flops 80 columns
apart. The same crossing takes 2.42 and 2.97 ns on the timing-driven runs.

![placement, seed 5, timing-driven](full_size_route_a2bf72e_storage_placement.png)

## Worst paths

- eng_clk, seed 2, 12.67 ns: the eng_clk queue reset synchronizer at (2,28)
  drives, through 4.17 ns of wire, the reset terms of both movers and the
  SDRAM unit's drain intake, then the drain handshake between mover 1 and the
  SDRAM unit and back to mover 1's close FIFO. yosys had merged the three
  queue reset synchronizers of the two movers and the SDRAM unit into one
  flop, since they are equal.
- host_clk, seeds 2 and 5, 7.8 to 8.2 ns: the host link's reset copies
  (link_rst and host_rst) start 3.2 to 5.3 ns of wire away from the return
  layer. The four copies of each had been merged into one flop, because keep
  sat on the signals only and yosys merges equal flops regardless.
- sdram_clk, seeds 2 and 5, 9.1 to 9.5 ns: the sdram_clk reset synchronizer in
  the clock block at (80,30) drives the SDRAM unit at (9,84) through 5.5 ns
  of wire, then three LUTs of synchronous reset terms.
- rgmii_rxc[4], seed 5, 8.02 ns against 8.00: port 4's receive reset at
  (89,29) reaches the MAC at column 119 through 2.75 ns of wire and four LUTs.

## What follows

6dde65f keeps every reset copy and synchronizer on its own flop (keep on the
process), gives sdram_clk a copy beside its unit, and routes with the timing
weight on. The receive reset of a port is left as it is, because its
synchronizer's latency is part of the rule that a frame cut by a stopped
receive clock never commits.

6dde65f also replaces the event multiplexer's two-entry stage with one register
for a release and one for a credit, while the register bus offers its event
from its own staging flops. The stage of a2bf72e made event_go show a register
event taken before the engine took it, which the interface does not allow, and
could hold a release behind an event stopped by the verdict queue's
almost-full hold. Both were found by reading the multiplexer against the
specification, not by a failing test.

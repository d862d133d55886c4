# Storage variant routed on four seeds, netlist of 9c900d2

The storage netlist of 9c900d2 (the RTL of d338795: per-unit eng_rst copies,
registered summary_ready, registered intake waiting flags and the link
transmitter's reset flop) routed completely on all four seeds that were run,
each in under 65 minutes of routing, against 7,506 and 8,768 s for the two
seeds of eb0e3fb that routed (runs/full_size_route_eb0e3fb.md). Every seed
still misses eng_clk, host_clk and tx_clk, so nextpnr stopped with an error
after routing and no bitstream was written. Hold is clean on every seed.

Command, one seed a process, side by side (run tag `-9c900d2-r1`):

    NETLIST=build/storage/net-9c900d2.json ROUTER=router1 PNR_THREADS=1 \
      PLACER_ARGS="--placer static --no-tmdriv" bash flow/pnr.sh storage <seed>

| Seed | Routing s |
|---|---|
| 5 | 2,968 |
| 1 | 2,911 |
| 2 | 3,446 |
| 3 | 3,844 |

## Clocks after routing

| Clock | Target MHz | Seed 5 | Seed 3 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| rgmii_rxc[0] | 125 | 131.4 | 147.0 | 115.5 missed | 146.9 |
| rgmii_rxc[1] | 125 | 139.4 | 145.2 | 139.5 | 139.3 |
| rgmii_rxc[2] | 125 | 140.9 | 133.2 | 144.0 | 146.2 |
| rgmii_rxc[3] | 125 | 132.7 | 116.7 missed | 129.9 | 113.5 missed |
| rgmii_rxc[4] | 125 | 137.2 | 139.0 | 142.1 | 128.2 |
| rgmii_rxc[5] | 125 | 111.6 missed | 101.0 missed | 132.7 | 142.2 |
| rgmii_rxc[6] | 125 | 151.9 | 132.8 | 149.9 | 138.3 |
| rgmii_rxc[7] | 125 | 123.1 missed | 128.8 | 130.2 | 127.2 |
| tx_clk | 125 | 109.2 missed | 116.4 missed | 118.0 missed | 118.3 missed |
| sdram_clk | 125 | 144.6 | 118.3 missed | 136.3 | 145.1 |
| host_clk | 150 | 93.5 missed | 94.2 missed | 102.8 missed | 96.9 missed |
| host_clk_l | 150 | 228.0 | 278.6 | 263.2 | 269.3 |
| eng_clk | 90 | 69.4 missed | 63.6 missed | 66.6 missed | 66.8 missed |
| clk25 | 25 | 132.8 | 118.9 | 123.5 | 128.1 |

Against eb0e3fb seed 5, eng_clk rose from 53.5 to 69.4 MHz. Resources are the
same on every seed: 60,715 TRELLIS_COMB of 83,640, 48,964 TRELLIS_FF, 1,138
TRELLIS_RAMW, 181 DP16KD of 208, 4 EHXPLLL, 185 TRELLIS_IO, 16 DCCA.

The crossing check fails on every seed. The crossing from eng_clk to host_clk
is over its 6.67 ns bound on all four (6.86, 7.87, 7.36 and 7.58 ns), eng_clk
to host_clk_l on seeds 3 and 1 (7.13 and 6.82 ns), and eng_clk to sdram_clk
on seed 1 (8.77 against 8.00 ns).

![placement, seed 5](full_size_route_9c900d2_storage_placement.png)

## Worst paths, seed 5

- eng_clk, 14.41 ns, 12.40 ns of it routing over ten LUTs: the mover's queue
  reset flop, the mover's release valid, the event multiplexer, the
  arbiter's eligible and serve terms, and back through event_ready and the
  credit crossing's read to the engine's request register. The event
  multiplexer is combinational from three sources in different corners of the
  device to the arbiter and back to each source's ready.
- host_clk, 10.7 ns: the intake's output skid register at (57,84) to the
  replay buffer's close and take_body logic at (111,74) and back to the skid's
  spare register. The two ends are 54 columns apart and the replay's ready is
  combinational from its input valid.
- tx_clk, 9.2 ns: port 0's transmit data_offset flop at (41,8) drives logic at
  (75,8), 2.65 ns of wire, then eight LUTs of the position and slot update.
- rgmii_rxc[5], 9.0 ns: the port FIFO's synchronized release pointer is
  converted from gray code by a chain of nine LUTs, one a bit.
- eng_clk to host_clk, 6.86 ns: registers.reset_count through three LUTs to
  the asynchronous reset input of the host_clk reset synchronizer. The
  software reset request reaches the synchronizer through logic, not from a
  flop.

## What follows

These fixes are justified by the paths above and are not yet made or run:
a registered event stage in the event multiplexer, taking an event only while
it is empty (one event a slot needs one every twelve cycles); a second skid
register between the intake and the replay buffer; a gray decode written as a
reduction per bit; a flop in eng_clk driving each software reset request; and
a timing-driven placement, now that router1 finishes in about an hour.

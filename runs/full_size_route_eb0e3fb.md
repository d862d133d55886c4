# First complete route, storage variant of eb0e3fb

The storage netlist of eb0e3fb (the RTL of every commit up to 04ad60e) routed
completely on seed 5 with the static placer without timing weight and router1,
the router that the flow had left after router2 reached a lower overuse in a
tenth of the time on an 86% netlist (runs/full_size_c7dd53e.md). At 72% of the
slices' LUTs router2 had levelled off near 9,400 overused wires on every
placement (runs/full_size_eb0e3fb.md), while router1's queue of unrouted arcs
kept shrinking. No clock of the route meets every target, and no bitstream was
written, since nextpnr stops with an error on a missed clock.

Command (run tag `-r1`):

    ROUTER=router1 PLACER_ARGS="--placer static --no-tmdriv" bash flow/pnr.sh storage 5

Placement took 12 minutes (wirelength 519 k before routing) and routing
7,506 s. router1 routed 288,442 arcs in 632,150 iterations, 181,970 of them
with rip-up.

## Clocks after routing, seed 5

| Clock | Target MHz | Achieved MHz | Setup |
|---|---|---|---|
| rgmii_rxc[0] | 125 | 120.5 | missed |
| rgmii_rxc[1] | 125 | 145.3 | met |
| rgmii_rxc[2] | 125 | 145.6 | met |
| rgmii_rxc[3] | 125 | 118.4 | missed |
| rgmii_rxc[4] | 125 | 140.8 | met |
| rgmii_rxc[5] | 125 | 136.0 | met |
| rgmii_rxc[6] | 125 | 138.1 | met |
| rgmii_rxc[7] | 125 | 120.8 | missed |
| tx_clk | 125 | 118.0 | missed |
| sdram_clk | 125 | 134.7 | met |
| host_clk | 150 | 98.0 | missed |
| host_clk_l | 150 | 246.8 | met |
| eng_clk | 90 | 53.5 | missed |
| clk25 | 25 | 139.8 | met |

nextpnr prints a hold count only when it is not zero, and it printed none. The
crossing check (tools/crossing_check.py) finds one crossing over its bound,
eng_clk to sdram_clk at 8.32 ns against 8.00 ns, and every other listed
crossing within its bound.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 60,457 | 83,640 |
| TRELLIS_FF | 48,932 | 83,640 |
| TRELLIS_RAMW | 1,138 | 10,455 |
| DP16KD | 181 | 208 |
| EHXPLLL | 4 | 4 |
| TRELLIS_IO | 185 | 365 |
| IOLOGIC and SIOLOGIC | 114 and 52 | 224 and 141 |
| DCCA | 16 | 56 |

![Storage eb0e3fb seed 5, routed](full_size_route_eb0e3fb_storage_placement.png)

## Worst paths

Without timing weight the placer spread some units widely, and every worst path
is mostly routing:

- eng_clk, 18.69 ns (1.65 ns logic). The path starts at the single eng_rst
  net (5.50 ns from the synchronizer to the mover), passes the SDRAM unit's
  `eng_hold`, the event input of engine 0, the arbiter's `found_held`, the
  grant kind, port 0's summary `take` and ends in the write data of the
  mover's close FIFO. Two of its links are gone in later commits: eng_rst has
  a copy for each unit and summary_ready is registered (a19845f, 44047a2). The
  chain from `eng_hold` and the event queue into the arbiter's grant is still
  combinational.
- host_clk, 10.21 ns. `link.left_reset`, made in the left lane block at
  (8,40), crosses the device to the transmitter at (115,81) in 7.01 ns.
- tx_clk, 8.48 ns. Port 1's transmit control logic was placed over 55 columns
  of the top edge.
- rgmii_rxc[3], 8.44 ns. Port 3's frame store EBR sits 35 rows below its
  logic (181 of 208 EBRs are used), and `write_enable` takes 2.41 ns to it.
- eng_clk to sdram_clk, 8.32 ns, the one crossing over its bound.

## Other routes of the same netlist

| Seed | Placer | Router | Outcome |
|---|---|---|---|
| 5 | static, no timing weight | router1 | routed, above |
| 3 | static, no timing weight | router1 | routed in 8,768 s: rgmii_rxc[6] 114.4 MHz missed and the other receive clocks met, tx_clk 123.9, sdram_clk 133.1, host_clk_l 232.4, host_clk 99.6, eng_clk 53.2, hold clean; crossing eng_clk to host_clk_l 7.69 ns against 6.67 missed |
| 1 | static, timing-driven | router1 | 37,314 arcs left after 7,388 s, stopped |
| 2 | static, timing-driven | router1 | 21,375 arcs left after 7,381 s, stopped |
| 1 | heap, density 0.75, no timing weight | router2, alternate weights | stopped after 66 passes at 9,892 overused wires |
| 2 | heap, density 0.75, no timing weight | router2, alternate weights | stopped after 64 passes at 9,839 overused wires |

Arcs left in router1's queue by time (seconds of routing):

| Seed | 1,100 | 2,300 | 3,560 | 4,790 | 6,060 | 7,500 |
|---|---|---|---|---|---|---|
| 5 | 101,202 | 67,684 | 38,381 | 27,510 | 12,733 | 0 |
| 3 | 110,310 | 73,220 | 49,781 | 31,797 | 21,596 | 7,501 |

The heap placer with a density limit of 0.75 levelled off with router2 where
the static placer did (9,386 on seed 5 of runs/full_size_eb0e3fb.md), so the
placer's density is not what held router2.

## Tools fixed on the way

tools/timing_summary.py read a clock from the log only when its name followed
`clock '` with one space, and nextpnr pads the shorter names, so the first
summary of this route listed the eight receive clocks and dropped the other
six without an error. It now takes any spacing and fails unless the log's
post-route clocks are exactly the report's. Seen to fail: with the eng_clk
line removed from a copy of this log it stops with the two lists.

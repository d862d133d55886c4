# Storage variant on four seeds, netlist of 5a8594a

5a8594a adds a register stage after the host control crossing and makes the
SDRAM unit's hold a flop beside the logic that it gates, the two fixes that the
routes of 6dde65f called for. We routed it with the flow's defaults (static
placer with its timing weight, router1, one thread a run) on seeds 1, 2, 3 and
5, side by side:

    NETLIST=build/storage/net_5a8594a.json bash flow/pnr.sh storage <seed>

Seed 3 met every clock, setup and hold, and ecppack wrote its bitstream. It is
the first storage route to do so. The crossing check passes on it (37 paths).

Seed 1 routed too (6,076 s of router1) and met every clock but host_clk,
which reached 132.7 MHz against 150; hold is clean and the crossing check passes.
Seeds 2 and 5 routed more slowly, and we stopped them to land the results:
seed 2 after 6,351 s with 30,752 arcs left to route, seed 5 after 6,347 s with
16,330 left. They have no figures.

## Clocks after routing (MHz)

| Clock | Target | Seed 3 | Seed 1 |
|---|---|---|---|
| rgmii_rxc[0] | 125 | 171.6 | 126.9 |
| rgmii_rxc[1] | 125 | 152.2 | 144.7 |
| rgmii_rxc[2] | 125 | 177.1 | 152.9 |
| rgmii_rxc[3] | 125 | 146.1 | 158.5 |
| rgmii_rxc[4] | 125 | 170.8 | 160.7 |
| rgmii_rxc[5] | 125 | 155.8 | 131.2 |
| rgmii_rxc[6] | 125 | 162.1 | 170.4 |
| rgmii_rxc[7] | 125 | 145.0 | 150.5 |
| tx_clk | 125 | 151.5 | 157.8 |
| sdram_clk | 125 | 154.1 | 168.6 |
| host_clk | 150 | 150.7 | 132.7 missed |
| host_clk_l | 150 | 237.1 | 221.2 |
| eng_clk | 90 | 102.8 | 95.7 |
| clk25 | 25 | 173.6 | 137.6 |

Resources on seed 3: 61,361 TRELLIS_COMB of 83,640 (73%), 48,689 TRELLIS_FF,
1,202 TRELLIS_RAMW, 181 DP16KD of 208, 4 EHXPLLL of 4, 185 TRELLIS_IO, 114
IOLOGIC, 52 SIOLOGIC, 16 DCCA, 2 ECLKSYNCB, 2 CLKDIVF. Router1 took 3,043 s.
The largest crossings on seed 3 are eng_clk to host_clk at 2.42 ns against
6.67 and eng_clk to sdram_clk at 2.09 ns against 8.00.

![placement, seed 3](full_size_route_5a8594a_storage_placement.png)

## Worst paths, seed 3

- eng_clk, 9.73 ns: port 4's eng_clk reset copy, 4.07 ns of wire, then the
  port control queues' take terms into the load enable of the new control
  stage after the crossing.
- host_clk, 6.64 ns against 6.67: the return lanes' word alignment, from the
  history register through the offset choice.
- sdram_clk, 6.49 ns: the controller's bank timers into the choice of the next
  command. The hold term no longer appears.

On seed 1, host_clk's worst path (7.54 ns) is the intake's source choice: a
slot register at (3,72) through the free-slot terms to the eligible register,
the same path as on 6dde65f seed 2. It needs that choice split over two
cycles or the slot state kept closer, which is not started.

# Storage variant on four seeds, netlist of 4104ca3

4104ca3 registers the intake's full-entry flags, which were behind the worst
host_clk path of 5a8594a seed 1, and changes the ACK scheduler and the interval
unit for the WAN variant (in storage only the scheduler's rule that no hand-off
starts in the cycle after a head row write reaches the netlist). We routed it
with the flow's defaults on seeds 1 to 4, side by side with the WAN runs:

    NETLIST=build/storage/net_4104ca3.json bash flow/pnr.sh storage <seed>

Seeds 1 and 3 routed (router1 6,647 s and 7,114 s, on a machine running ten
placements at once), hold is clean on both and the crossing check passes on
both (37 paths). Neither met every clock. Seed 2 was stopped by mistake after 50
minutes and started again. We stopped it after 7,605 s of routing with 21,606
arcs left, and seed 4 after 10,666 s with 21,124 left, to give the runs of
c1a58eb the machine. They have no figures.

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| rgmii_rxc[0] | 125 | 153.5 | 151.9 |
| rgmii_rxc[1] | 125 | 173.8 | 142.4 |
| rgmii_rxc[2] | 125 | 148.3 | 154.8 |
| rgmii_rxc[3] | 125 | 169.7 | 147.3 |
| rgmii_rxc[4] | 125 | 124.6 missed | 171.9 |
| rgmii_rxc[5] | 125 | 142.7 | 147.6 |
| rgmii_rxc[6] | 125 | 153.4 | 147.7 |
| rgmii_rxc[7] | 125 | 130.2 | 158.3 |
| tx_clk | 125 | 156.1 | 146.4 |
| sdram_clk | 125 | 172.7 | 151.8 |
| host_clk | 150 | 144.1 missed | 134.7 missed |
| host_clk_l | 150 | 282.6 | 265.2 |
| eng_clk | 90 | 97.4 | 101.6 |
| clk25 | 25 | 144.1 | 160.4 |

Resources: 61,023 TRELLIS_COMB of 83,640 (73%), 48,981 TRELLIS_FF, 1,202
TRELLIS_RAMW, 181 DP16KD of 208, 4 EHXPLLL of 4, 185 TRELLIS_IO.

![placement, seed 1](full_size_route_4104ca3_storage_placement.png)

## Worst paths

- host_clk, 6.94 ns (seed 1) and 7.42 ns (seed 3): the return lanes' pattern
  search, from a history bit through six LUTs of window compare and offset
  encode to found_q, the path that was already the worst on 5a8594a seed 3.
  The intake's source choice no longer appears. c1a58eb registers the window
  compares.
- rgmii_rxc[4], 8.03 ns on seed 1: port 4's receive reset, 3.34 ns of wire
  from the synchronizer at (72,20) to the MAC at (122,42). This is the
  synchronizer placement already listed in the known issues.
- eng_clk, 10.26 ns (seed 1) and 9.85 ns (seed 3), both met: port 4's ACK
  valid or prepared_urgent, through the scheduler's hand-off term and the
  urgent_waiting flop, with three wires of about 3 ns between rows 27 and 89.

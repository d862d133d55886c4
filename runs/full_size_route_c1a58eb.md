# Storage variant on four seeds, netlist of c1a58eb

c1a58eb registers the return lanes' window compares, the worst host_clk path
of both routed seeds of 4104ca3, and raises the mover's verdict_almost_full at
192 entries (473026e). We routed it with the flow's defaults on seeds 1 to 4,
side by side:

    NETLIST=build/storage/net_c1a58eb.json bash flow/pnr.sh storage <seed>

Seed 3 met every clock, setup and hold, and ecppack wrote its bitstream. The
crossing check passes on it (37 paths).

Seeds 1, 2 and 4 routed too, with clean hold and the crossing check passing,
and each missed one clock. Seed 4 missed host_clk by 0.1 MHz (149.9), seed 2
missed host_clk (134.0) and seed 1, the committed seed, missed rgmii_rxc[4]
(111.7). So one seed of four meets every clock, and the release rule (the
committed seed and one other) is not met.

## Clocks after routing (MHz)

| Clock | Target | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| rgmii_rxc[0] | 125 | 139.4 | 158.8 | 157.8 | 171.8 |
| rgmii_rxc[1] | 125 | 155.3 | 158.9 | 166.0 | 159.5 |
| rgmii_rxc[2] | 125 | 156.2 | 164.7 | 178.1 | 169.7 |
| rgmii_rxc[3] | 125 | 149.9 | 165.0 | 149.8 | 166.4 |
| rgmii_rxc[4] | 125 | 148.5 | 158.6 | 111.7 missed | 157.1 |
| rgmii_rxc[5] | 125 | 148.0 | 137.3 | 134.4 | 168.2 |
| rgmii_rxc[6] | 125 | 162.6 | 138.4 | 165.5 | 156.0 |
| rgmii_rxc[7] | 125 | 166.3 | 146.2 | 152.2 | 153.1 |
| tx_clk | 125 | 156.6 | 163.7 | 154.7 | 156.3 |
| sdram_clk | 125 | 156.6 | 154.7 | 139.7 | 157.8 |
| host_clk | 150 | 152.6 | 134.0 missed | 156.4 | 149.9 missed |
| host_clk_l | 150 | 221.0 | 264.2 | 225.9 | 242.9 |
| eng_clk | 90 | 98.0 | 97.2 | 95.4 | 99.6 |
| clk25 | 25 | 148.7 | 187.4 | 175.2 | 141.3 |

Resources on seed 3: 61,018 TRELLIS_COMB of 83,640 (73%), 49,029 TRELLIS_FF,
1,202 TRELLIS_RAMW, 181 DP16KD of 208, 4 EHXPLLL of 4, 185 TRELLIS_IO, 114
IOLOGIC, 52 SIOLOGIC, 16 DCCA, 2 ECLKSYNCB, 2 CLKDIVF. Router1 took 6,662 s
on seed 3, 5,985 s on seed 2, 8,154 s on seed 1 and 8,077 s on seed 4, four
runs sharing the machine with the CI run and two WAN placements.

![placement, seed 3](full_size_route_c1a58eb_storage_placement.png)

## Worst paths

- host_clk, seed 3, 6.56 ns: the return layer's queue RAM output, 4.26 ns
  clock-to-out of the EBR and 2.29 ns of wire to the entry register.
- host_clk, seed 2, 7.47 ns: the return layer's link reset copy at (64,71),
  4.45 ns of wire to the control start term at (104,18), then the load enable
  of the accumulator. The return layer needs a reset copy of its own beside it.
- eng_clk, seed 3, 10.20 ns of 11.11: port 4's ack_valid through the
  scheduler's hand-off term into urgent_waiting, as on 4104ca3, with three
  wires of about 3 ns between rows 11 and 73.
- sdram_clk, seed 3, 6.39 ns: the SDRAM-side reset copy at (82,41), 5.28 ns
  of wire to the pin command register's reset at (11,91).

- host_clk, seed 4, 6.67 ns: a return-layer entry register at (102,67),
  3.10 ns of wire to the byte count's carry chain at (83,32), into
  bytes_final. Seed 1's worst (6.39 ns) is the queue RAM output again.
- rgmii_rxc[4], seed 1, 8.95 ns: port 4's receive reset, 3.13 ns of wire from
  the synchronizer at (89,19) to the MAC at (122,50), the path that also
  limited 4104ca3 seed 1. We did not find out why the placer puts the
  synchronizer that far from the MAC.

The return lanes' pattern search no longer appears among the worst paths.
The remaining host_clk limits are all in the return layer (its reset copy,
queue RAM output and byte count), and the receive reset wants a copy placed
beside each MAC.

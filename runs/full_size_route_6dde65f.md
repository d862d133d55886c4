# Storage variant on four timing-driven seeds, netlist of 6dde65f

6dde65f keeps every reset copy and synchronizer on a flop of its own, gives
sdram_clk a reset copy beside its unit, and holds a release and a credit each in
a register of their own in the event multiplexer. We routed it on seeds 1, 2, 3
and 5 with the flow's defaults (static placer with its timing weight, router1,
one thread a run). Every seed routed in 40 to 50 minutes. Seed 5 met eng_clk
(94.3 MHz), every seed met tx_clk and host_clk_l, and three seeds met every
receive clock. Every seed missed sdram_clk and host_clk, so nextpnr stopped
with an error after routing and wrote no bitstream. Hold is clean and the
crossing check passes (37 paths) on every seed.

    NETLIST=build/storage/net_6dde65f.json RUN_TAG=-6dde65f bash flow/pnr.sh storage <seed>

## Clocks after routing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|
| rgmii_rxc[0] | 125 | 134.8 | 145.5 | 142.7 | 141.0 |
| rgmii_rxc[1] | 125 | 129.5 | 141.8 | 169.2 | 158.6 |
| rgmii_rxc[2] | 125 | 153.8 | 178.4 | 156.9 | 122.1 missed |
| rgmii_rxc[3] | 125 | 143.2 | 145.7 | 156.4 | 158.8 |
| rgmii_rxc[4] | 125 | 168.5 | 159.8 | 172.7 | 169.2 |
| rgmii_rxc[5] | 125 | 161.8 | 163.5 | 153.8 | 147.3 |
| rgmii_rxc[6] | 125 | 160.9 | 166.4 | 149.8 | 160.4 |
| rgmii_rxc[7] | 125 | 120.7 missed | 132.5 | 131.2 | 150.7 |
| tx_clk | 125 | 158.4 | 137.3 | 150.0 | 150.5 |
| sdram_clk | 125 | 104.2 missed | 110.7 missed | 93.9 missed | 115.4 missed |
| host_clk | 150 | 136.9 missed | 133.2 missed | 143.2 missed | 125.7 missed |
| host_clk_l | 150 | 286.0 | 279.9 | 249.7 | 273.4 |
| eng_clk | 90 | 85.2 missed | 85.5 missed | 85.9 missed | 94.3 |
| clk25 | 25 | 183.8 | 209.8 | 176.3 | 191.5 |

| Seed | Router1 s |
|---|---|
| 1 | 2,388 |
| 2 | 2,401 |
| 3 | 2,950 |
| 5 | 2,726 |

Resources on seed 1: 61,409 TRELLIS_COMB of 83,640, 48,544 TRELLIS_FF, 1,202
TRELLIS_RAMW, 181 DP16KD of 208, 4 EHXPLLL, 185 TRELLIS_IO, 114 IOLOGIC, 52
SIOLOGIC, 16 DCCA. Against the timing-driven runs of a2bf72e (seeds 2 and 5),
host_clk rose from 122.2 and 128.1 to 125.7 to 143.2 MHz, and the routes took
a fifth less time.

![placement, seed 5](full_size_route_6dde65f_storage_placement.png)

## Worst paths

- eng_clk, seeds 1, 2 and 3, 11.6 to 11.7 ns: the link's eng_clk reset and the
  read of the host control crossing in the link's return layer, through the
  port control queues 30 to 50 columns away and back to the crossing's read
  pointer. The crossing's ready came from the ports combinationally.
- sdram_clk, every seed, 9.0 to 10.7 ns: the sdram_clk reset copy was placed
  4 to 5.8 ns of wire from the SDRAM controller (at (86,21) on seed 3 against
  the controller near (7..36, 83..93)), since its loads also include the pin
  registers. It then passes through the OR with the queue reset and four LUTs
  into the controller's load terms.
- host_clk, 7.3 to 8.0 ns: the replay buffer's take logic spread over 50
  columns and the skid in front of it (seed 1), the intake's source choice
  over seven LUTs (seed 2), and the return layer's credit check through a
  carry chain to the credit crossing (seed 5).
- rgmii_rxc[2], seed 5, 8.19 ns: port 2's receive reset synchronizer at
  (91,42), 4.57 ns of wire from the port's MAC at column 22.

## What follows

5a8594a puts a skid stage after the control crossing and makes the SDRAM
unit's hold a flop beside the logic that it gates. The host_clk paths need the
replay buffer and the intake's choice restructured, which is not started, and
the receive reset is left as it is for the reason given in the record of
a2bf72e.

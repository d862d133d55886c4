# Port unit, out-of-context timing

We synthesize `port_unit` alone and place and route it out of context, with the
receive and transmit clocks a third above 125 MHz and `eng_clk` a third above
90 MHz. The clocks are set by the pre-pack script `rtl/port/port_ooc_clocks.py`:

| Clock | Net | Constraint |
|---|---|---|
| receive | `rgmii_rxc` | 166 MHz |
| transmit | `tx_clk` | 166 MHz |
| engine | `eng_clk` | 120 MHz |

Commands (run name `port-ooc storage seed N`, N = 1 to 4, two seeds side by side):

```
make -f rtl/port/port.mk port-ooc-synth
make -f rtl/port/port.mk port-ooc PORT_SEED=N
```

The first runs yosys `read_slang` and `synth_ecp5 -nowidelut`, the second
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`.
nextpnr cannot pack an IDDRX1F or ODDRX1F without its pad, so this run takes
both from their behavioural models in `tb/models/ecp5_io_sim.sv` as fabric
flops. That adds 32 flops and 6 LUTs that sit in the I/O cells in the real
design, and it leaves the pin-to-I/O-register paths to the top-level run.

## Results

All four seeds meet every clock.

| Seed | `rgmii_rxc` (MHz) | `tx_clk` (MHz) | `eng_clk` (MHz) |
|---|---|---|---|
| 1 | 198.5 | 183.9 | 180.3 |
| 2 | 186.5 | 193.8 | 183.9 |
| 3 | 183.2 | 197.4 | 182.6 |
| 4 | 185.1 | 195.2 | 181.6 |

From the seed 1 log:

```
Info:     Total LUT4s:      2497/83640     2%
Info:         logic LUTs:   1707/83640     2%
Info:         carry LUTs:    688/83640     0%
Info:           RAM LUTs:     68/10455     0%
Info:          RAMW LUTs:     34/20910     0%
Info:      Total DFFs:      3461/83640     4%
Info: 	              DP16KD:       2/    208     0%
Info: Max frequency for clock 'rgmii_rxc': 198.49 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock    'tx_clk': 183.89 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'eng_clk': 180.34 MHz (PASS at 120.00 MHz)
```

The four crossings between the clocks are short in every seed: at most 1.15 ns
from `eng_clk` to `rgmii_rxc`, 3.09 ns from `eng_clk` to `tx_clk` (the request
fields that feed the block count and layout registers), 1.12 ns from
`rgmii_rxc` to `eng_clk` and 1.18 ns from `tx_clk` to `eng_clk`.

The WAN variant (`PORT_VARIANT=wan`) synthesizes to the same cell counts, since
nothing in the port depends on the variant. It was not placed.

## Resources against the estimate

The split below comes from a separate synthesis that keeps the hierarchy, with
a carry cell counted as two LUTs and a 16 x 4 distributed RAM as its six LUT
sites. It is not a placed figure, and its total (2,516 plus RAM) is slightly
above the flat one.

| Part | LUTs | Estimate |
|---|---|---|
| MAC, frame store, counters, port monitor | 985 | 2,000 |
| Parser and checksum check | 523 | 700 |
| ACK scheduler, ACK builder, transmit MAC, control-frame queue | 1,110 | 600 |

The receive side is well inside its estimate and the ACK side is 510 LUTs over.
The ACK request is a 514-bit parallel word, and the builder has to turn it into
a byte stream. With four-input LUTs that costs about 0.7 LUT a bit: about 350
LUTs for the one-hot word selector over 32 words and 100 for the 14 address
bytes. The CRC takes about 50, the control-frame byte selector 50, the
control-frame queue 82 plus 102 LUT sites of distributed RAM, and sequencing,
checksum sums and the layout table the rest. The scheduler itself holds one
request and costs 16 LUTs. Its storage is flops: 514 each for the pending
entry, the crossing register and the copy of the frame being sent, which is
1,542 of the 3,461 flops of a port.

## Closure

The first complete netlist failed on seed 1:

| Run | `rgmii_rxc` (MHz) | `tx_clk` (MHz) | `eng_clk` (MHz) |
|---|---|---|---|
| first complete netlist, seed 1 | 139.5 (fail) | 116.7 (fail) | 160.1 |
| final netlist, worst of seeds 1 to 4 | 183.2 | 183.9 | 180.3 |

- Receive: the frame-store write port chose among the data word and five
  summary words through a priority encoder, seven levels from the parser flags
  to the EBR. The summary words are now written in order by a one-hot token,
  the space check is registered, and the commit condition is a flat AND of
  registers.
- Transmit: the byte offset was computed with a subtractor and compared to
  find the word fetches, and the frame start enabled the 514-flop request copy
  straight from the crossing flags. Offsets are now counters with registered
  region flags, the start inputs are registered, and the lengths and sum
  constants are a table indexed by the block count, registered one cycle
  before the start.
- Later runs failed on single seeds by 1 to 5 MHz (for example `rgmii_rxc`
  162.8 MHz on seed 3), from the CRC preset condition in the receive MAC and
  the 16-bit remaining-length compare in the parser. The CRC is now preset in
  every idle cycle and the counter is 11 bits.

## Not checked

- Hold time: nextpnr reported no hold analysis for this run.
- Pin-to-IDDRX1F and ODDRX1F-to-pin timing, which needs the pads and the
  interface budget of the top-level run.
- Placement inside the port's fixed region of the floorplan.

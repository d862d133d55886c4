# First full place and route, storage variant (trial)

We placed and routed the whole storage design once, as soon as every unit
elaborated, to learn the run time and the worst paths before the units
settled. The netlist was not a committed state: the engine, mover, SDRAM
unit and host link were taken as they stood in the work tree, the register
bus was a testbench stand-in, and the SDRAM data input register was moved out
of the I/O cell (see below). The figures therefore guide the next run and are
not a result of any commit.

Commands: yosys `read_slang` and `synth_ecp5 -nowidelut` (7.3 min), then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/toe.lpf
--placer static --seed 1` (about 70 min, most of it routing congestion).

## Resources

| Resource | Used | Available |
|---|---|---|
| LUT4 (yosys) | 44,039 plus 4,459 CCU2C and 1,650 DPR16X4 | 83,640 |
| TRELLIS_FF (yosys) | 43,330 | 83,640 |
| DP16KD | 164 | 208 |
| EHXPLLL | 4 | 4 |
| TRELLIS_IO | 185 (207 pins, LVDS pairs counted once) | 365 |

## Clocks after routing

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| rgmii_rxc[0..7] | 125 | 129.2 to 154.1, all met |
| tx_clk | 125 | 105.5 |
| sdram_clk | 125 | 114.3 |
| host_clk | 150 | 112.9 |
| host_clk_l | 150 | 295.6 |
| eng_clk | 90 | 61.6 |
| clk25 | 25 | 165.2 |

nextpnr reported no hold violation.

## Causes and fixes

- The first packing failed: `IOLOGIC 'sdram.g_dq[4].pad$IOL' has conflicting
  clocks 'sdram_clk_rd' and 'sdram_clk'`. An I/O cell takes one clock, so the
  DQ input register on the capture clock and the output and tristate registers
  on sdram_clk cannot share it. For this trial the input register was left in
  the fabric. The SDRAM unit must make the same choice or move the output side
  to the capture clock.
- tx_clk: the worst path starts at the tx_clk reset synchronizer and ends in
  port 5's transmit logic, 8.55 ns of its 9.48 ns in routing. host_clk: the same
  pattern from its reset synchronizer into the link intake (7.57 of 8.86 ns).
  The top level now gives each port its own registered tx reset copy and the
  link and SDRAM unit their own host reset copies.
- eng_clk: the worst path runs inside port 3's ACK scheduler (35 steps, 12.96 ns
  routing), which is being rebuilt with a deeper table. The engine's own paths
  follow, and the engine had not met 120 MHz out of context at that point.
- sdram_clk: 23 logic levels inside the controller's bank bookkeeping
  (op_bank to bank_open).

Not checked in this trial: floorplan regions (none were set), the placement
picture, a second seed, and the WAN variant.

# Pin check runs

The pin plan was checked in two ways: `tools/check_pins.py` against the I/O
database, and nextpnr on the placement test design
`tests/cases/pins/pin_test_top.sv`, which carries every top-level port, the clock
block and the I/O registers of every interface. Both runs are repeated by
`python3 -m pytest tests/test_check_pins.py` (21 tests, about 20 s).

Commands of run pins-route (scratch folder build/pins):

    yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/common/reset_sync.sv \
        rtl/top/toe_clocks.sv tests/cases/pins/pin_test_top.sv --top pin_test_top; \
        synth_ecp5 -nowidelut -top pin_test_top -json pin_test_top.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/toe.lpf \
        --json pin_test_top.json --pack-only
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/toe.lpf \
        --json pin_test_top.json --placer static --write routed.json
    python3 tools/check_pins.py constr/toe.lpf --routed routed.json \
        --top-json pin_test_top.json --top pin_test_top

## Planted faults

The checker was run on two constraint files with one planted fault each and
failed on both with exit code 1:

    check_pins: FAIL tests/cases/pins/bad_rxc_gr_pclk.lpf:119: rgmii_rxc[3] on C13 (GR_PCLK1_0, bank 1), needs a PCLKT input of bank 1
    check_pins: 1 errors in tests/cases/pins/bad_rxc_gr_pclk.lpf
    check_pins: FAIL tests/cases/pins/bad_lvds_b_pin.lpf:261: LVDS link_tx_p[4] on C26 (bank 2, PIO B), needs the A pin of a pair in bank [2, 3, 6, 7]
    check_pins: 1 errors in tests/cases/pins/bad_lvds_b_pin.lpf

The test suite plants sixteen more single faults by editing a copy of the
constraints (bank 8 pin, pin used twice, LVDS B pin taken by another port,
wrong IO_TYPE, wrong BANK supply, lane on the wrong side, LVDS on a C pin, RXC
on PCLKT1_1, RXC on an A pin beside a free C input, DRIVE on a 2.5 V pin, wrong
and missing FREQUENCY, missing port, unknown port, unparsed line) and checks
that each fails with its message.

## Receive clock on PCLKT1_1

The first plan followed the bank table of the architecture and put port 4
whole in bank 1, with its RXC on E13, which the I/O database lists as
PCLKT1_1. The static check passed and nextpnr routed the design, but the routed
netlist showed that RXC reaching its clock buffer through fabric:

    check_pins: FAIL build/pins/routed.json: rgmii_rxc[4] reaches the clock network through fabric (X69/Y0/JPADDIA_PIO X69/Y0/JDIA X69/Y1/JQ0 X69/Y1/H01W0000 X65/Y1/H06W0003 X61/Y1/H02W0001 X60/Y1/JD7 X0/Y0/G_JTLQPCLKCIB1 X0/Y0/G_TDCC3CLKI X0/Y0/G_CLKI_TDCC3)

The other seven RXCs and clk25 went pad, JPADDI, JINCK, G_JPCLKT, DCC. In the
nextpnr routing graph the wire that drives G_JPCLKT11 (X69/Y0/JPADDI) has no
pad behind it, on the 25k, 45k and 85k devices alike, so no placement can give
E13 a dedicated route with these tools. We moved the receive pins of port 4 to
bank 2 on PCLKT2_1 (K23) and kept its transmit pins in bank 1. Bank 2 then has
seven pairs for lanes, which fixes the lane split at 4 left and 14 right. The
checker now rejects PCLKT1_1 for an RXC, and `--routed` fails on any clock input
routed through fabric.

## Other findings

| Run | Finding | Fix |
|---|---|---|
| pins-route, first | `Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.` | DRIVE removed from the LVCMOS25 lines; the checker rejects DRIVE on any pin but LVCMOS33 |
| pins-route, first | tx_clk 114.48 MHz, FAIL at 125 MHz: one counter fed the ODDRX1F of all eight ports across the die | test design only: each port got its own transmit registers |
| Icarus run of a scratch toe_clocks testbench (not kept) | host_rst followed a loss of PLL_HR lock only after two clk25 cycles | lock of PLL_HR and PLL_HL added to the host reset inputs |

## Result

| Item | Before | After |
|---|---|---|
| RXC inputs on a dedicated PCLKT route | 7 of 8 | 8 of 8, and clk25 |
| nextpnr warnings (pack and route) | 1 | 0 |
| Spare LVDS pairs, right side | 1 | 0 |

Final run pins-route: `--pack-only` and the full route exit 0 with no warning,
and the checker passes with `--routed` and `--top-json`. Excerpts:

    Info: Promoted 'host_eclk_l' to bank 7 ECLK0.
    Info: Promoted 'host_eclk' to bank 2 ECLK0.
    Info: Promoted 'host_eclk' to bank 3 ECLK0.
    Info:              EHXPLLL:       4/      4   100%
    Info:           TRELLIS_IO:     185/    365    50%
    Info:              IOLOGIC:      72/    224    32%
    Info:             SIOLOGIC:      39/    141    27%
    Info: Max frequency for clock                     '$glbnet$tx_clk': 207.90 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$host_clk': 183.39 MHz (PASS at 150.01 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 247.77 MHz (PASS at 125.00 MHz)
    check_pins: /work/main/constr/toe.lpf passes, 185 ports on 207 pins

The PLLs landed on their BEL attributes (pll_net X2/Y94/EHXPLL_LL, pll_eng
X124/Y94/EHXPLL_LR, pll_hr X125/Y4/EHXPLL_UR, pll_hl X1/Y4/EHXPLL_UL), and the
edge clocks took the dedicated arcs from the UR and UL PLL outputs. All 16
global lines are used. The sdram_clk_rd to sdram_clk transfer, which nextpnr
reports as cross-domain only, routed in 1.42 ns.

`toe_clocks` could not be timed alone. `nextpnr-ecp5 --out-of-context` stopped
with `Cell 'eclk_sync_l' cannot be bound to bel 'X0/Y46/ECLKSYNC0_BK7' since it
is already bound to cell 'eclk_sync_r'` (and with an assertion in the static
placer), because without serializers nothing steers each ECLKSYNCB to its side.
Its clk25 logic was timed in context instead, at 299.67 MHz against 25 MHz in
run pins-route.

Not checked here: I/O timing at the pads (nextpnr has no I/O timing model),
hold, the cross-domain bounds of the real design, and the bitstream (ecppack
was not run).

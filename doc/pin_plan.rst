Pin and bank plan
=================

Both variants use one pinout on the LFE5U-85F-8BG554. The locations, I/O
standards and clock constraints are in ``constr/toe.lpf``, and
``tools/check_pins.py`` checks that file against the device database of the
installed tools. The PHYs, the host link and the register port run at 2.5 V,
the SDRAM at 3.3 V, and no pin of bank 8 is used, so the configuration flash
keeps its bank.

Pin budget
----------

============================== ======= =====================================
Interface                       Pins    Ports
============================== ======= =====================================
RGMII, eight ports              96      RXC, RX_CTL, RXD[3:0], TXC, TX_CTL,
                                        TXD[3:0] a port
PHY management                  3       MDC, MDIO, PHY reset
Board oscillator                1       25 MHz
SDRAM                           57      DQ[31:0], A[12:0], BA[1:0],
                                        DQM[3:0], CLK, CKE, CS, RAS, CAS, WE
Host link                       44      18 lanes and the forwarded clock out,
                                        3 lanes back, each an LVDS pair
QSPI register port              6       SCK, CS, IO[3:0]
Total                           207     185 top-level ports
============================== ======= =====================================

The package has 259 user pins. Bank 8 holds 13 of them, which leaves 246, and
we use 207.

Banks
-----

==== ================= ====== ====== ====== ===============================================
Bank Edge              VCCIO  Pins   Used   Function
==== ================= ====== ====== ====== ===============================================
0    top, left half    2.5 V  32     24     RGMII ports 1 and 2
1    top, right half   2.5 V  40     24     RGMII port 3, port 4 transmit, QSPI
2    right, upper      2.5 V  32     32     RGMII port 4 receive, port 5, link lanes 4 to 10
3    right, lower      2.5 V  48     46     RGMII ports 6 and 7, link lanes 11 to 17,
                                            forwarded clock, return lanes
4    bottom, right     3.3 V  14     14     SDRAM A[12:0], CKE
6    left, lower       3.3 V  48     43     SDRAM clock, commands, BA, DQM, DQ
7    left, upper       2.5 V  32     24     RGMII port 0, oscillator, MDC, MDIO, PHY reset,
                                            link lanes 0 to 3
8    bottom, left      3.3 V  13     0      configuration only
==== ================= ====== ====== ====== ===============================================

The pins left free are eight in bank 0, sixteen in bank 1, two in bank 3
(W24, W25), five in bank 6 and eight in bank 7, among them the true pairs
C2/C1, D4/D3 and D2/E1.

SDRAM banks
-----------

The SDRAM needs 57 pins at 3.3 V on the bottom edge. The bottom edge has bank 4
with 14 pins and bank 8 with 13, 27 in all, and bank 8 carries the
configuration flash, so only 14 are free there. The remaining 43 go to bank 6,
the 3.3 V bank of the lower left edge, which has 48.

Bank 4 sits at the lower right corner (columns 107 to 121) and bank 6 on the
left edge, so the bus is split across the width of the die. We give bank 4 the
thirteen address pins and CKE. They are outputs registered at the pin with a
whole sdram_clk cycle from the controller in the lower left, and a pipeline
register can be added on that route without changing any SDRAM timing. DQ, the
masks, the bank address, the commands and the SDRAM clock stay together in
bank 6, because the read capture and the turnaround of the DQ output enable are
the tightest paths of the interface.

Receive clocks
--------------

Each RXC enters on a PCLKT input of the bank that holds its receive pins, so it
reaches the primary clock network without fabric routing (design review,
finding R7). In banks 2, 3 and 7
we use the PCLKT input on a C pin where one is free, which keeps the A/B pairs
for the link.

==== ====== ========= ===== ============= ===================
Port RXC    Input     PIO   Receive bank  Transmit bank
==== ====== ========= ===== ============= ===================
0    N6     PCLKT7_0  C     7             7
1    E11    PCLKT0_1  A     0             0
2    A12    PCLKT0_0  A     0             0
3    D13    PCLKT1_0  A     1             1
4    K23    PCLKT2_1  A     2             1
5    N21    PCLKT2_0  C     2             2
6    H25    PCLKT3_0  C     3             3
7    H24    PCLKT3_1  A     3             3
==== ====== ========= ===== ============= ===================

The device database lists PCLKT1_1 on E13, but the routing database of the
installed tools has no dedicated path from that pad to the clock network.
nextpnr therefore routed an RXC placed on E13 through fabric to its clock
buffer, which is the hazard that the clock-pin rule exists to avoid. Bank 1
thus offers only one usable receive clock input. Port 4 takes its receive
pins to bank 2 on PCLKT2_1 (K23), and its transmit pins stay in bank 1 at the
corner next to bank 2 (B21, C21, D21, E21, C22, D22). The transmit pins form a
source-synchronous group with TXC launched in the same bank, so the split adds
no timing term to either direction. Bank 3 has only one PCLKT input on a C pin,
so port 7 uses PCLKT3_1 on an A pin, and port 4 does the same in bank 2. The
oscillator enters on PCLKT7_1 (K4) and reaches all four PLLs over the primary
network.

Host link lanes
---------------

True LVDS outputs exist only on A/B pairs of the side banks, and bank 6 is at
3.3 V, so the lanes can use banks 2, 3 and 7 only. Only the A pin is located in
the constraints, and nextpnr places the complement on the B pin of the same
pair. The return lanes are LVDS inputs with the 100 ohm on-chip termination.

The count of pairs fixes the split. Bank 2 has 8 pairs and bank 3 has 12, and
the receive clocks of ports 4 and 7 take one pair each, which leaves 18 on the
right. The forwarded clock and the three return lanes must be on the right, so
at most 14 forward lanes fit there and at least 4 go left. Bank 7 has 8 pairs,
less the oscillator's pair, so the left side can take up to 7.

We put exactly the minimum, 4 lanes, on the left. Every left lane is fed from
the host link on the right edge across the whole die and through the
mesochronous FIFO into host_clk_l, so the fewest left lanes give the fewest
long routes and the narrowest FIFO. Four lanes carry 16 bits of each 72-bit
word, two whole bytes. The right side has no spare pair left, and the left
keeps three.

==================== ======= ====== ===== ======================
Signal               P pin   N pin  Bank  Side
==================== ======= ====== ===== ======================
link_tx_p[0]         F2      F1     7     left
link_tx_p[1]         F5      F4     7     left
link_tx_p[2]         J6      K6     7     left
link_tx_p[3]         K5      J4     7     left
link_tx_p[4]         C25     C26    2     right
link_tx_p[5]         D23     D24    2     right
link_tx_p[6]         D25     E26    2     right
link_tx_p[7]         F25     F26    2     right
link_tx_p[8]         F22     F23    2     right
link_tx_p[9]         J21     K21    2     right
link_tx_p[10]        K22     J23    2     right
link_clk_p           K25     J26    3     right
link_tx_p[11]        L25     M26    3     right
link_tx_p[12]        N26     N25    3     right
link_tx_p[13]        P23     P22    3     right
link_tx_p[14]        R23     T22    3     right
link_tx_p[15]        V23     U22    3     right
link_tx_p[16]        W23     V21    3     right
link_tx_p[17]        T24     U24    3     right
link_rx_p[0]         P25     P26    3     right, input
link_rx_p[1]         V26     U25    3     right, input
link_rx_p[2]         V24     W26    3     right, input
==================== ======= ====== ===== ======================

I/O standards
-------------

===================== ========== ================================================
Pins                  IO_TYPE    Settings
===================== ========== ================================================
RGMII inputs          LVCMOS25
RGMII outputs         LVCMOS25   SLEWRATE=FAST
MDC, PHY reset        LVCMOS25   SLEWRATE=SLOW
MDIO                  LVCMOS25   SLEWRATE=SLOW, PULLMODE=UP
Oscillator, QSPI SCK  LVCMOS25
QSPI CS               LVCMOS25   PULLMODE=UP
QSPI IO               LVCMOS25   SLEWRATE=SLOW
SDRAM, all pins       LVCMOS33   DRIVE=8, SLEWRATE=FAST
Link lanes out        LVDS
Link lanes back       LVDS       DIFFRESISTOR=100
===================== ========== ================================================

The bitstream tools set the drive strength only on 3.3 V pins. nextpnr warned
that DRIVE was ignored on the 2.5 V outputs, so those lines carry no DRIVE
setting and take the default.

Checks
------

``tools/check_pins.py constr/toe.lpf`` reads the device database in place and
fails on any of these:

- a line of the constraints file it does not understand
- a pin that is not in the CABGA554 package, or a pin of bank 8
- a pin used twice, counting the B pin of every LVDS pair
- a port missing from the constraints, or one that the plan does not have
- a port outside the bank that the plan gives it, or with another IO_TYPE
- a bank whose I/O needs two supplies, or a supply other than the plan's and
  its ``BANK`` line
- an LVDS pin that is not the A pin of a pair in a side bank
- an RXC that is not on a PCLKT input of its receive bank, on PCLKT1_1, or on
  an A pin while the C-pin PCLKT input of its bank is free
- a missing or wrong FREQUENCY line

With ``--routed`` it also reads a routed nextpnr netlist and fails if the
oscillator or any RXC reaches its clock buffer without its PCLKT wire. With
``--top-json`` it compares the port list of a synthesized top with the plan.
The placement test design in ``tests/cases/pins/pin_test_top.sv`` instantiates
the clock block and the I/O registers of every interface (IDDRX1F, ODDRX1F,
ODDRX2F, IDDRX2F with DELAYF), and the test suite routes it with the
constraints and runs both checks on the result.

Clock and reset plan
====================

A 25 MHz board oscillator feeds all four PLLs of the device. PLL_NET makes the
transmit and SDRAM clocks, PLL_ENG the engine clock, and PLL_HR and PLL_HL the
300 MHz edge clocks of the right and left halves of the host link, each divided
by two into a 150 MHz word clock. The eight PHY receive clocks come in on their
own clock pins. Every domain has its own reset synchronizer, and a software
request can reset each PLL domain alone. The block ``toe_clocks`` holds the
PLLs, the edge clock buffers and dividers, the power-on counter and the
synchronizers.

Clocks
------

============== ========== ================================ ============== ==========================================
Clock          Frequency  Source                           Network        Logic
============== ========== ================================ ============== ==========================================
clk25          25 MHz     oscillator, K4 (PCLKT7_1)        primary        PLL reference, power-on counter, edge
                                                                          clock start-up
rx_clk[n]      125 MHz    rgmii_rxc[n] on a PCLKT input    primary        RGMII receive, MAC, parser, FIFO write
tx_clk         125 MHz    PLL_NET CLKOP                    primary        MAC transmit, builders, forwarded TXC
sdram_clk      125 MHz    PLL_NET CLKOS                    primary        SDRAM controller
sdram_clk_pin  125 MHz    PLL_NET CLKOS2, 180 degrees      primary        ODDRX1F of the SDRAM clock pin
sdram_clk_rd   125 MHz    PLL_NET CLKOS3, 27 degrees       primary        DQ input registers
eng_clk        90 MHz     PLL_ENG CLKOP                    primary        arbiters, lookup, engines, movers, ACK
                                                                          schedulers, register bus
host_eclk      300 MHz    PLL_HR CLKOP, ECLKSYNCB          edge, banks    right lane serializers, return lane
                                                           2 and 3        deserializers
host_clk       150 MHz    CLKDIVF of host_eclk, /2         primary        framer, replay buffer, return lanes
host_eclk_l    300 MHz    PLL_HL CLKOP, ECLKSYNCB          edge, bank 7   left lane serializers
host_clk_l     150 MHz    CLKDIVF of host_eclk_l, /2       primary        left lane words
============== ========== ================================ ============== ==========================================

The FREQUENCY constraints name the PLL and divider outputs by these net names,
so the top level keeps them. A net with its own FREQUENCY line keeps that value
in nextpnr, which derives from the 25 MHz input only the nets without one (the
raw PLL outputs of the edge clocks and the edge clock buffers), so the
constraints must follow any change of the PLL settings. The serializer ports of
the link receive both the edge clock and its divided clock.

The RXC of a port reaches its IDDRX1F registers through the primary network,
whose insertion delay moves the sampling point against the centred data that
the PHY delivers. Each data pin passes a fixed DELAYG of about that insertion
before its IDDRX1F. The RGMII receive budget in the I/O timing budgets
(doc/io_timing.rst) derives the step count. The budgets of the other
interfaces are in the same document.

PLL settings
------------

Every setting below was computed by ``ecppll`` from 25 MHz with feedback from
CLKOP, with these commands:

- ``ecppll -i 25 -o 125 --clkout1 125 --clkout2 125 --phase2 180 --clkout3 125 --phase3 27``
- ``ecppll -i 25 -o 90``
- ``ecppll -i 25 -o 300``

All values lie within the limits that ``ecppll`` enforces (PFD 3.125 to
400 MHz, VCO 400 to 800 MHz).

======== ==================== ======== ========= ====== ======
PLL      Site (nextpnr bel)   CLKI_DIV CLKFB_DIV PFD    VCO
======== ==================== ======== ========= ====== ======
PLL_NET  X2/Y94/EHXPLL_LL     1        5         25 MHz 625 MHz
PLL_ENG  X124/Y94/EHXPLL_LR   5        18        5 MHz  630 MHz
PLL_HR   X125/Y4/EHXPLL_UR    1        12        25 MHz 600 MHz
PLL_HL   X1/Y4/EHXPLL_UL      1        12        25 MHz 600 MHz
======== ==================== ======== ========= ====== ======

======== ======= ============== === ====== ====== ========= ===========
PLL      Output  Clock          DIV CPHASE FPHASE Frequency Phase
======== ======= ============== === ====== ====== ========= ===========
PLL_NET  CLKOP   tx_clk         5   2      0      125 MHz   0 degrees
PLL_NET  CLKOS   sdram_clk      5   2      0      125 MHz   0 degrees
PLL_NET  CLKOS2  sdram_clk_pin  5   4      4      125 MHz   180 degrees
PLL_NET  CLKOS3  sdram_clk_rd   5   2      3      125 MHz   27 degrees
PLL_ENG  CLKOP   eng_clk        7   3      0      90 MHz    0 degrees
PLL_HR   CLKOP   edge, right    2   1      0      300 MHz   0 degrees
PLL_HL   CLKOP   edge, left     2   1      0      300 MHz   0 degrees
======== ======= ============== === ====== ====== ========= ===========

An output lags CLKOP by (CPHASE minus CLKOP_CPHASE plus FPHASE/8) VCO periods.
At 625 MHz one VCO period is 1.6 ns, so the steps are 72 and 9 degrees of
125 MHz.

The device has four PLL sites, which nextpnr names EHXPLL_UL, EHXPLL_UR,
EHXPLL_LL and EHXPLL_LR. We fix each PLL with a BEL attribute in
``toe_clocks``:

- PLL_HR at the upper right and PLL_HL at the upper left, because these sites
  drive the edge clocks of their side over dedicated routes. The routed
  placement test shows the arcs from the UR PLL output into the right edge clock
  input and from the UL PLL output into the left one.
- PLL_NET at the lower left, beside bank 6 and the SDRAM controller.
- PLL_ENG at the lower right, the remaining site. Its clock reaches the engines
  over the primary network, so the site does not matter.

The oscillator reaches the four CLKI inputs over the primary network from
PCLKT7_1. A dedicated PLL input pin reaches only the PLL of its own corner, so
it would serve one PLL out of four.

Edge clocks
-----------

Each side has one ECLKSYNCB and one CLKDIVF with DIV "2.0". On the right,
nextpnr carries host_eclk to the edge clocks of bank 2 and bank 3 through its
edge clock buffers, so both banks share one divider. host_clk and host_clk_l are
frequency-locked, since both PLLs multiply the same reference by the same
ratio, but their phase is unknown.

A gearbox counts edge clock cycles from the release of its RST, so all
gearboxes of a side must leave reset on the same edge. A sequencer on clk25 per
side therefore stops the edge clock, releases the resets and restarts the
clock, one step every ``GEAR_STEP_CYCLES`` (8 clk25 cycles, 320 ns):

================ ============ =============================== ===================
Step             ECLK STOP    CLKDIVF and gearbox reset        Next
================ ============ =============================== ===================
WAIT_LOCK        0            1                                8 cycles of lock
STOP_CLOCK       1            1                                8 cycles
RELEASE_RESET    1            0                                8 cycles
RESTART          0            0                                8 cycles
RUN              0            0                                stays until lock is lost
================ ============ =============================== ===================

The side's host reset is released only in RUN. A loss of lock returns the side
to WAIT_LOCK at once.

Global clock lines
------------------

nextpnr gives each clock one of 16 global lines. The design uses all 16:
clk25, the eight receive clocks, tx_clk, sdram_clk, sdram_clk_pin,
sdram_clk_rd, eng_clk, host_clk and host_clk_l. No line is spare. If one is
needed, sdram_clk_pin can be dropped by clocking the clock-pin ODDRX1F from
sdram_clk with D0 = 0 and D1 = 1, which puts the same 180 degrees on the pin.

SDRAM clock phases
------------------

The SDRAM clock pin is driven by an ODDRX1F on sdram_clk_pin with D0 = 1 and
D1 = 0. Commands, address and write data leave registers on sdram_clk through
the same kind of output register, so their pad delays cancel against the
clock's. Read data is captured by input registers on sdram_clk_rd. We use
these figures, all assumed until the SDRAM interface budget replaces them:

================================================== ==========
Figure                                              Assumed
================================================== ==========
SDRAM input setup and hold (tIS, tIH)               1.5, 0.8 ns
SDRAM access time and output hold, CL 3 (tAC, tOH)  5.4, 2.7 ns
Board flight, each way                              0.5 ns
Clock to signal skew, pads and board                0.4 ns
Output register to pad                              2.5 ns
Pad to input register                               1.0 ns
Input register setup plus hold                      1.0 ns
================================================== ==========

With the pin clock at 180 degrees the SDRAM samples 4.0 ns after the signals
change. Setup slack is 4.0 minus 0.4 minus 1.5, which is 2.1 ns, and hold slack
is 4.0 minus 0.4 minus 0.8, which is 2.8 ns. A pin clock at 0 degrees would
leave minus 1.2 ns of hold.

For reads, an SDRAM clock edge reaches the SDRAM pin 7.0 ns after its sdram_clk
edge (4.0 plus 2.5 plus 0.5). The data it launches is valid at the input
register from 13.9 ns to 19.2 ns after that sdram_clk edge, a 5.3 ns window
centred at 16.55 ns. The clock insertion delays of sdram_clk and sdram_clk_rd
are the same, so the capture edge two cycles later belongs at 0.55 ns, and
27 degrees (0.6 ns) is the nearest step. It leaves 2.2 ns of setup and 2.1 ns
of hold. The phase can be moved in 9 degree steps once the budget has its real
figures.

The captured data moves into sdram_clk on the next sdram_clk edge, 7.4 ns later.
Both clocks come from one PLL with a fixed phase, so this is a plain register
transfer, but nextpnr times the two clocks as unrelated and reports the path as
a cross-domain path only. Its routed delay must stay below 7.4 ns less the
register setup. In the routed placement test it was 1.42 ns.

Clock crossings
---------------

Every crossing listed in the architecture is made by one of three
synchronizers:

- a gray-pointer FIFO, whose pointers cross through two flops
- a handshake, whose request and acknowledge each cross through two flops
  while the data is held still
- a two-flop synchronizer for a level or a toggle

nextpnr does not time paths between clocks. For every asynchronous crossing,
the routed delay of each path from the source domain into a synchronizer or a
FIFO output register must be below the period of the faster of the two clocks,
so that a gray pointer never shows two changed bits. The integration run
checks this in nextpnr's cross-domain report.

=========================== ============================================ ====================== ===================================
Crossing                    Content                                      Synchronizer           Bound
=========================== ============================================ ====================== ===================================
rx_clk[n] to eng_clk        frame FIFO, pointer published at frame end   gray-pointer FIFO      3 eng_clk cycles (33 ns)
rx_clk[n] to eng_clk        clock activity flag                          toggle, two flops      port down after 1 us without a
                                                                                                toggle
eng_clk to tx_clk           ACK requests (held fields and the crossing   handshake, held data   10 tx_clk cycles to frame start
                            register)
eng_clk to tx_clk           host control frames                          gray-pointer FIFO      10 tx_clk cycles to frame start
eng_clk to sdram_clk        write queue, drain commands                  gray-pointer FIFO      3 sdram_clk cycles
sdram_clk to host_clk       read data of drains, completions             gray-pointer FIFO      3 host_clk cycles
eng_clk to host_clk         records                                      gray-pointer FIFO      3 host_clk cycles
host_clk to eng_clk         host credits, control frames                 gray-pointer FIFO      3 eng_clk cycles
host_clk to eng_clk         link status                                  two flops              3 eng_clk cycles
host_clk to host_clk_l      words of the left lanes                      mesochronous FIFO,     fixed after start-up, at most
                                                                         gray pointers          4 host_clk_l cycles
register bus to tx_clk      local_mac                                    two-flop synchronizer  changed only while the port is idle
all domains to register     counter snapshots                            handshake              4 cycles of each clock
bus
clk25 to all domains        resets, edge clock start-up                  reset synchronizer     3 cycles of the destination clock
sdram_clk_rd to sdram_clk   read capture                                 none, fixed phase      routed delay below 7.4 ns less setup
host_eclk and host_clk      serializer gearboxes                         IOLOGIC gearing        aligned by the start-up sequence
=========================== ============================================ ====================== ===================================

The architecture lists the lane FIFO as a crossing from host_clk_l to host_clk.
The data of the forward lanes flows from host_clk into host_clk_l, so the FIFO
is written on host_clk. sdram_clk_pin carries no data across, since its
ODDRX1F has constant inputs.

Resets
------

After configuration, or after ``ext_reset``, a counter on clk25 holds
``base_rst`` for ``POWER_ON_CYCLES`` (1,024 cycles, 41 us). After
configuration the ext_reset synchronizer also starts set, so ``base_rst``
then lasts three clk25 cycles more. Each domain has a
three-flop synchronizer that asserts its reset at once and releases it on the
domain's own clock. The asynchronous inputs of each synchronizer are:

=========== ============ ===================================================================
Domain      Reset        Asserted by
=========== ============ ===================================================================
tx_clk      tx_rst       base_rst, PLL_NET unlocked, sw_rst_tx
sdram_clk   sdram_rst    base_rst, PLL_NET unlocked, sw_rst_sdram
eng_clk     eng_rst      base_rst, PLL_ENG unlocked, sw_rst_eng
eng_clk     eng_base_rst base_rst
host_clk    host_rst     base_rst, PLL_HR unlocked, right edge clock not in RUN, sw_rst_host
host_clk_l  host_rst_l   base_rst, PLL_HL unlocked, left edge clock not in RUN, sw_rst_host_l
rx_clk[n]   in the MAC   base_rst, port down from the pair sequencer
=========== ============ ===================================================================

Every unit of a domain leaves reset on the same edge of the domain's clock. We
keep this with one rule: the reset of each unit passes through the same number
of copies after the domain's synchronizer as that of every other unit of the
domain. A copy (``reset_copy``) is one flop that its source sets at once, so a
unit is reset while its clock is stopped, and that takes the source on its D
input, so it is released on the first edge after the source falls. The release
therefore travels on register paths from the synchronizer's last flop, which
nextpnr times. The copies spread the load, so that no single net runs from the
synchronizer to every flop of the domain. The first copies sit at the top level:
tx_rst has one for each port, sdram_rst one for the SDRAM unit, host_rst one for
the host link and one for the SDRAM unit, and eng_rst one for each port, each
group engine, each group's event queue with its mover and debug read result, the
SDRAM unit, the host link and the register bus.

The queues of the movers and the SDRAM unit are cleared by the power-on reset
only. Each queue reset is the unit's own reset while a flag shows that base_rst
has been seen, so it also leaves reset on the unit's edge and asserts at once
with base_rst. The register state that an eng_clk reset keeps (local_mac, the
reset pulses and the request flops) is reset in the same way from eng_base_rst,
beside the register bus's own copy.

=========== ================================================ ====== ==================================================
Domain      Copies after the synchronizer                    Edges  Units
=========== ================================================ ====== ==================================================
eng_clk     one, at the top                                  1      ports, group engines, event queues, movers and
                                                                    their queues, debug read results, SDRAM unit and
                                                                    its queues, host link, register bus, level
                                                                    crossing (receiving side)
tx_clk      one, at the top                                  1      ports
sdram_clk   one at the top, one in the SDRAM unit            2      SDRAM unit and its queues
host_clk    one at the top, one in each unit                 2      SDRAM unit and its read queue, host link
                                                                    (intake, return lanes, transmit, receive lanes),
                                                                    level crossing (sending side)
host_clk_l  none                                             1      left lanes of the host link
rx_clk[n]   one after the first synchronizer stage, in the   1      MAC, parser and frame store of the port
            port
=========== ================================================ ====== ==================================================

Edges counts the clock edges from the edge on which the synchronizer's output
falls to the edge on which every unit's reset falls. The left lanes take
``host_rst_l`` in a flop that also holds them while the host_clk side is in
reset, so they can leave later than the count after a power-on reset. The
receive domains assert their reset on RXC as well, since a stopped RXC moves
nothing. Their synchronizer stage and its three copies start set after
configuration, so the MAC, the parser and the store stay in reset from the
first RXC edge until the port's hold is released, and no value the I/O cells
capture before that reaches a counter.

Some holds are released later than the domain reset by design, and the rule
does not cover them: the crossing holds of each port (``crossing_reset``),
which wait for the other side, the lane FIFO resets of the host link, which
wait for both link sides, and the link state clear, which follows its own
exchange between eng_clk and host_clk.

The top-level testbench checks the rule in every scenario
(``tb/top/tb_reset_edges.sv``). For each domain it watches the reset of every
unit in the table and fails the run if, after the power-on reset or a software
reset, one unit leaves reset on an edge on which another stays in it, if the
units leave at another count than the table's, if a unit leaves between two
edges, or if a domain never leaves its power-on reset before the traffic
starts. It also fails the run when a unit of eng_clk, tx_clk or sdram_clk is
not in reset while its synchronizer is.

The receive synchronizers sit in the MAC beside their ports and take
``base_rst`` from ``toe_clocks``. The logic on sdram_clk_rd and sdram_clk_pin
holds no state and needs no reset.

The context and list RAMs and the flops without a reset take their first values
from configuration, zero unless a declaration gives another, and no reset clears
them, so a simulation starts them from those values.

A software reset request may come from any clock but must come from a
register, because it feeds an asynchronous reset. A request asserts the reset
at once, and the reset is released three cycles of the domain's clock after the
request falls. The register bus runs on eng_clk, so its request registers and
pulse count take ``eng_base_rst``, base_rst alone through a synchronizer on
eng_clk, and no other reset. A request for eng_clk then runs its full length,
though it resets the rest of the register bus, and the requests written with it
are not cut short. local_mac takes the same reset.

Every port of a domain refuses transfers while that domain is in reset. A
crossing queue is reset only as a pair, by a sequencer that first stops both
sides, so a gray pointer never jumps. An entry leaves a queue only when the
SDRAM or the host has completed it, so a command cut off by a reset is executed
again.

A reset of one domain alone has these results. The rows for tx_clk and
host_clk_l follow from the rules above, because the architecture states no
result for them, and the interface specification must confirm them.

=========== ===========================================================================================
Domain      Result of a reset of this domain alone
=========== ===========================================================================================
rx_clk[n]   Comes only from a port whose RXC stopped for 1 us. The engine finishes the frames already
            committed from the port, then the port's receive domain and its FIFO are reset as a pair and
            held until RXC returns. A frame cut off by the stopped clock is never committed. The other
            ports keep running.
tx_clk      The frame on the wire is cut short and the peer drops it on its FCS. The queues from
            eng_clk keep their entries. Whether the ACK that was cut is sent again is for the interface
            specification to state.
sdram_clk   The controller initialises the SDRAM again without erasing the rings, and queued commands
            that had not completed are executed again. The rings survive only while refresh continues,
            so the reset must be shorter than the SDRAM refresh period (64 ms, assumed).
eng_clk     The connection state is lost and every installed connection is reported to the host as
            failed. Verdicted frames in the port FIFOs, the SDRAM queues and contents, the replay buffer
            and the link sequence numbers survive.
host_clk    A retrain. The replay buffer and the link sequence numbers survive, and sending resumes from
            the oldest unacknowledged frame.
host_clk_l  The left lanes carry no valid words, the host sees lane errors and the link retrains as for
            host_clk. The lane FIFO is reset as a pair with its host_clk side.
=========== ===========================================================================================

A loss of PLL lock resets the domains of that PLL together: PLL_NET resets
tx_clk and sdram_clk, PLL_ENG resets eng_clk, and PLL_HR or PLL_HL resets its
host clock and runs the edge clock start-up again.

Clock block ports
-----------------

================ ====== ============ =================================================
Port             Dir    Clock        Meaning
================ ====== ============ =================================================
clk25            in                  board oscillator
ext_reset        in     any          restarts the power-on counter, active high
sw_rst_tx        in     any          reset request for tx_clk, from a register
sw_rst_sdram     in     any          reset request for sdram_clk
sw_rst_eng       in     any          reset request for eng_clk
sw_rst_host      in     any          reset request for host_clk
sw_rst_host_l    in     any          reset request for host_clk_l
tx_clk           out                 125 MHz
sdram_clk        out                 125 MHz
sdram_clk_pin    out                 125 MHz, 180 degrees
sdram_clk_rd     out                 125 MHz, 27 degrees
eng_clk          out                 90 MHz
host_clk         out                 150 MHz, right side
host_eclk        out                 300 MHz edge clock, right side
host_clk_l       out                 150 MHz, left side
host_eclk_l      out                 300 MHz edge clock, left side
base_rst         out    clk25        asynchronous source of the rx_clk synchronizers
tx_rst           out    tx_clk       active high
sdram_rst        out    sdram_clk    active high
eng_rst          out    eng_clk      active high
eng_base_rst     out    eng_clk      base_rst alone, active high, for the register
                                     bus state that an eng_clk reset keeps
host_rst         out    host_clk     active high
host_rst_l       out    host_clk_l   active high
host_gear_rst    out    clk25        RST of the right gearboxes, released while the
                                     edge clock is stopped
host_gear_rst_l  out    clk25        RST of the left gearboxes
================ ====== ============ =================================================

With ``TOE_SIM_CLOCKS`` defined, the PLLs are left out and the testbench drives
``sim_tx_clk``, ``sim_sdram_clk``, ``sim_sdram_clk_pin``, ``sim_sdram_clk_rd``,
``sim_eng_clk``, ``sim_eclk_r`` and ``sim_eclk_l`` and the four lock inputs
``sim_lock_net``, ``sim_lock_eng``, ``sim_lock_hr`` and ``sim_lock_hl``. The
edge clock buffers and dividers still come from the models in
``tb/models/ecp5_prims_sim.sv``, so host_clk is derived from ``sim_eclk_r`` as
on the device, and the power-on count drops to 16 cycles. Without the define,
those models also stand in for the PLLs, which then pass clk25 through and only
serve lint and elaboration.

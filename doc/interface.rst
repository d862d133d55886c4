Interface
=========

The device connects to eight RGMII PHYs, one 512 Mb x32 SDR SDRAM, the host ASIC over an
LVDS link, and a register master over QSPI, all clocked from a 25 MHz board oscillator.
This document gives what is seen at each of these pins and at each register, and the
outcome wherever two requests can meet on one address or resource. Pin sites, banks and
I/O standards are in the pin and bank plan, and clocks, crossings and reset sources in
the clock and reset plan. The rules of the logic behind the pins are in the
specification, and sections named below are sections of the specification.

Top-level ports
---------------

=====================  ===  ======  ==========  ===========  ===================================
Port                   Dir  Width   Standard    Clock        Function
=====================  ===  ======  ==========  ===========  ===================================
clk25                  in   1       LVCMOS25    itself       board oscillator, feeds all PLLs
rgmii_rxc              in   8       LVCMOS25    itself       RXC of port n on bit n (PCLKT input)
rgmii_rx_ctl           in   8       LVCMOS25    rgmii_rxc    RX_CTL of port n on bit n
rgmii_rxd              in   32      LVCMOS25    rgmii_rxc    RXD of port n on bits 4n+3:4n
rgmii_txc              out  8       LVCMOS25    tx_clk       TXC of port n
rgmii_tx_ctl           out  8       LVCMOS25    tx_clk       TX_CTL of port n
rgmii_txd              out  32      LVCMOS25    tx_clk       TXD of port n on bits 4n+3:4n
phy_mdc                out  1       LVCMOS25                 management clock, held low
phy_mdio               io   1       LVCMOS25                 management data, released
phy_reset_n            out  1       LVCMOS25                 reset of all eight PHYs
sdram_clk_o            out  1       LVCMOS33    sdram_clk    SDRAM clock, shifted copy
sdram_cke              out  1       LVCMOS33    sdram_clk    clock enable
sdram_cs_n             out  1       LVCMOS33    sdram_clk    chip select
sdram_ras_n            out  1       LVCMOS33    sdram_clk    command
sdram_cas_n            out  1       LVCMOS33    sdram_clk    command
sdram_we_n             out  1       LVCMOS33    sdram_clk    command
sdram_ba               out  2       LVCMOS33    sdram_clk    bank address
sdram_a                out  13      LVCMOS33    sdram_clk    row and column address
sdram_dqm              out  4       LVCMOS33    sdram_clk    byte masks, bit k for dq[8k+7:8k]
sdram_dq               io   32      LVCMOS33    sdram_clk    data
link_tx_p              out  18      LVDS        host_clk     forward lanes 0 to 17
link_clk_p             out  1       LVDS        host_eclk    forwarded clock
link_rx_p              in   3       LVDS 100 R  host_eclk    return lanes 0 to 2
qspi_sck               in   1       LVCMOS25    itself       register port clock, up to 15 MHz
qspi_cs_n              in   1       LVCMOS25                 register port select, pulled up
qspi_io                io   4       LVCMOS25    qspi_sck     register port data
=====================  ===  ======  ==========  ===========  ===================================

The LVDS ports are the true sides of their pairs, and the I/O buffer makes the
complement. In all, 207 pins are used.

RGMII ports
-----------

The PHYs are strapped for RGMII with internal delay on both directions. RXC is
expected centred on RXD and RX_CTL, and TXC leaves edge-aligned with TXD and TX_CTL.
TXC runs at 125 MHz whenever PLL_NET is locked, including between frames.

On the receive side every frame is accepted, refused or passed to the host as the
specification's table under What the host receives lists. A port whose RXC stops for
1 us is marked down and the other ports are not affected.

On the transmit side a port sends only two kinds of frame: ACK frames built by the
engine (specification, ACK and SACK builder) and host control frames. Each frame has
seven preamble bytes, the SFD and the FCS, and frames are at least 12 byte times apart.
TX_CTL is low between frames and TX_ER is never asserted. The source MAC of an ACK is
the port's local_mac register.

The management pins are not used, because the PHYs are strapped. phy_mdc is held low,
phy_mdio is released to its pull-up, and phy_reset_n is low during the power-on reset
only.

SDRAM
-----

The controller drives the SDRAM at 125 MHz. sdram_clk_o is the shifted pin clock of
the clock and reset plan, and read data is captured on sdram_clk_rd. After the power-on
reset the controller waits 100 us with NOP commands and CKE high, precharges all banks,
issues two auto refreshes and loads the mode register with CAS latency 3. After a reset
of sdram_clk alone it repeats the sequence without the wait. Only NOP, ACTIVE, READ,
WRITE, PRECHARGE, AUTO REFRESH and LOAD MODE REGISTER are issued.

The address of each byte is given in the specification under SDRAM controller and
reassembly. The controller honours the timing figures below. They are assumed figures
for a 125 MHz part, and the testbench's SDRAM model checks every command against them.

=================================  ================  ==========
Figure (assumed)                   Value             Cycles
=================================  ================  ==========
Clock period                       8 ns              1
CAS latency                                          3
ACTIVE to READ or WRITE (tRCD)     20 ns             3
PRECHARGE to ACTIVE (tRP)          20 ns             3
ACTIVE to PRECHARGE (tRAS)         42 ns to 100 us   6
ACTIVE to ACTIVE, one bank (tRC)   63 ns             8
AUTO REFRESH to command (tRFC)     70 ns             9
Write recovery (tWR)                                 2
LOAD MODE to command (tMRD)                          2
Refresh                            8,192 in 64 ms    976 between
Power-up wait                      100 us
=================================  ================  ==========

Host link
---------

link_tx_p carries one 72-bit word every host_clk cycle, four bits a lane at 600 Mb/s,
lane k carrying word bits 4k+3:4k with bit 4k first. Lanes 0 to 3 leave on the left side
and lanes 4 to 17 and link_clk_p on the right. link_clk_p carries the 300 MHz right-side
edge clock. The return lanes carry one 48-bit word every fourth host_clk cycle, lane k
in word bits 16k+15:16k. Word formats, framing, acknowledgment, replay and training are
given in the specification under Host link. link_up and retrain_count report the link's
state.

Register port
-------------

The QSPI slave is oversampled by eng_clk, so qspi_sck may run at up to 15 MHz, and read
turnaround is covered by dummy cycles. qspi_io is driven only during the data phase of
a read, and it is released whenever qspi_cs_n is high. Registers are in eng_clk and
return to their reset values on an eng_clk reset. The register map below lists what
each register holds. Its addresses, the QSPI command codes and the number of dummy
cycles are fixed with the register bus RTL and are not yet in this document.

======================  ======  ============  ======  =============================================
Register                Access  Width         Reset   Meaning
======================  ======  ============  ======  =============================================
local_mac, per port     RW      48            0       source MAC of the port's ACK frames
soft_reset              RW      5             0       a set bit holds tx_clk (0), sdram_clk (1),
                                                      eng_clk (2), host_clk (3) or host_clk_l (4)
                                                      in reset, bit 2 clears itself
rx_soft_reset           RW      8             0       a set bit n takes port n down as a lost RXC
                                                      would
port_up                 RO      8                     bit n: RXC of port n active
link_up                 RO      1                     host link trained and up
rx_frames, per port     RO      32            0       frames committed to the port FIFO
rx_dropped, per port    RO      32            0       frames discarded for length or FIFO room
rx_bad_fcs, per port    RO      32            0       frames discarded for FCS or RX_ER
rx_bad_sum, per port    RO      32            0       committed frames of class CLS_BAD_SUM or
                                                      CLS_MALFORMED
tx_acks, per port       RO      32            0       ACK frames sent
ecc_corrected, group    RO      16            0       single-bit errors corrected
ecc_failed, group       RO      16            0       uncorrectable errors
retrain_count           RO      16            0       retrains, a host_clk reset included
write_level             RO      12                    words in the SDRAM write queue
read_level              RO      12                    words in the SDRAM read queue
event, per group        WO      event_t               an install, remove, neighbor write or
                                                      context read, taken when its op is written
event_busy, per group   RO      1                     the last event not yet taken by the engine
read_context, group     RO      context_t             context of the last EV_READ
read_intervals, group   RO      NIV x 64              interval entries of the last EV_READ
======================  ======  ============  ======  =============================================

Counters count up and wrap. The receive counters of a port restart from zero after a
reset of its rx_clk domain, and ecc_corrected and ecc_failed after an eng_clk reset. An
EV_READ of an index that is not valid returns nothing, so the read registers keep their
previous contents.

Requests that meet
------------------

The table gives the outcome wherever two requests can reach one address or resource.
Trace order means the order in which the group engine accepted the requests, which the
testbench records and the reference model replays.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two segments of one connection in consecutive slots
     - The second sees the first's updated context and list through the write-back
       registers, without a stall. Verdicts, ACK requests and records follow trace order.
   * - Install of a tuple while its segments are in the pipeline
     - Segments accepted before the install are EXC_UNKNOWN exceptions. Segments after
       it are handled as installed.
   * - Remove while the connection's segments are in the pipeline or its payload waits
     - Segments accepted before the remove are handled normally and their records,
       ring writes and drains complete. Segments after it are EXC_UNKNOWN exceptions.
       EVC_REMOVED reaches the host behind the last record and drain of the connection,
       and an install on the index is refused with EVC_BUSY until then.
   * - Remove or install on an index whose removal has not completed
     - Refused with EVC_BUSY.
   * - Register read of a context during its update
     - EV_READ takes a slot like a segment and returns the state after every request
       accepted before it and before any accepted after it.
   * - A credit and a segment of one connection in the same round
     - The arbiter serves one request a slot, so they never share one. The order is
       free (round robin decides), and each sees the state the other left. An ACK
       carries the window and SND.NXT in force when its request was made.
   * - A credit repeated after a retrain
     - No effect, because window_edge only moves right and snd_nxt is absolute.
   * - Two requests for one connection in one port's ACK scheduler
     - The newer replaces the older, and the entry is urgent if either was.
   * - An urgent request and a full ACK scheduler table
     - The request replaces its connection's entry, or displaces the oldest non-urgent
       entry, or else the oldest urgent entry. A displaced request is lost.
   * - A host control frame and waiting ACKs on one port
     - Urgent ACKs go first, then the control frame, then non-urgent ACKs.
   * - A drain read and a ring write of the same bytes
     - A write enqueued before the drain executes first, because the drain waits for its
       stamp. A write enqueued after the drain waits until the drain has finished.
   * - Ring writes and drains of the two groups
     - Writes execute in enqueue order and drains in enqueue order. A write may pass a
       drain burst of other ring bytes. Each waits only on older entries, so no order of
       arrival deadlocks.
   * - A drain and the record that filled its hole
     - The REC_DRAIN records follow the filling REC_DATA on the link whatever the SDRAM
       timing.
   * - Records of the two movers and the drain path on the link
     - Records are interleaved whole, in an order the link chooses. Records of one
       connection keep their order, except that direct REC_DATA may pass REC_DRAIN of
       lower sequence numbers, which the host places by sequence number.

Requirements on the host ASIC
-----------------------------

The host ASIC must meet the following for the engine to deliver what the
specification states.

* Lane deskew. The host aligns each of the 18 forward lanes to link_clk_p and to the
  word boundary, using our training pattern. It absorbs up to four words of skew
  between the left lanes 0 to 3 and the right lanes, fixed after each start-up, and
  tolerates our retrain at any time.
* Framing. The host accepts a forward frame only with a good CRC and the next expected
  sequence number, discards a repeat and acknowledges again, and retrains on a gap. It
  discards a record that ends with the abort bit.
* Acknowledgment latency. The host acknowledges a forward frame within 5 us of its last
  word, or the replay buffer fills at full link rate and the link retrains after 8 us.
* Return-direction replay. The host numbers its return frames, protects them with the
  CRC, keeps each until we acknowledge it, resends after a retrain, and sends no frame
  beyond the return limit we advertise.
* Placement by sequence number. The host places REC_DATA and REC_DRAIN payload at the
  offset given by seq in the connection's buffer, in whatever order the records arrive.
* Delivered pointer. The host's consumer reads a connection's buffer only up to the
  pointer given by the last REC_DATA with delivered set or REC_DELIVERED, and treats a
  FIN as reached only when the pointer reaches it.
* Credits. The host sends a credit whenever its buffer's right edge or the
  connection's SND.NXT changes, including after it sends a FIN or data through any
  other path, and asks for a window update when the window opens from zero. It keeps its
  credits and register requests for one group below 1.5 M/s on average.
* Connections. The host installs only connections whose peer permitted SACK and did
  not negotiate TCP timestamps. It writes the neighbor entry before the install, and
  installs rcv_nxt, snd_nxt, window_edge and our window shift as negotiated.
* Index reuse. The host installs on an index only after EVC_REMOVED for its previous
  use, and retries an install refused with EVC_BUSY after the next EVC_REMOVED of
  that index. After an eng_clk reset it writes the configuration and neighbor entries
  again before it installs.
* Control frames. A control frame is a complete Ethernet frame of 14 to 98 bytes
  without FCS.

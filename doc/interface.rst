Interface
=========

The device connects to eight RGMII PHYs, one 512 Mb x32 SDR SDRAM, the host ASIC over an
LVDS link, and a register master over QSPI, all clocked from a 25 MHz board oscillator.
This document gives what is seen at each of these pins and at each register, and the
outcome wherever two requests can meet on one address or resource. Pin sites, banks and
I/O standards are in the pin and bank plan, clocks, crossings and reset sources in the
clock and reset plan, and the timing budget of each interface in the I/O timing budgets
(doc/io_timing.rst). The rules of the logic behind the pins are in the specification,
and sections named below are sections of the specification.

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
in word bits 16k+15:16k, bit 16k first. Word formats, framing, acknowledgment, replay
and training are given in the specification under Host link. link_up and retrain_count
report the link's state.

Register port
-------------

The register port is a QSPI slave oversampled by eng_clk. qspi_sck, qspi_cs_n and
qspi_io pass one two-flop synchronizer, and the slave acts on each rising edge of SCK
that it sees. SCK may run at up to 15 MHz with a duty cycle near half. The master
changes qspi_io after a falling edge of SCK and the slave takes it at the rising edge.
qspi_cs_n must stay high for at least three eng_clk cycles (33 ns) between
transactions. Every field uses all four data lines, most significant nibble first.

=========  =========  ==============================================================
Field      SCK edges  Contents
=========  =========  ==============================================================
Command    2          0x02 write, 0x0B read, any other byte ends the transaction
                      for the slave
Address    4          word address of a 32-bit register
Dummy      2          read only, qspi_io released by the master
Data       8 a word   32-bit words, the address rising by one after each word
=========  =========  ==============================================================

A write takes effect when the eighth nibble of a word arrives, and a word cut short by
qspi_cs_n is dropped. In a read the slave starts to drive qspi_io three to four eng_clk
cycles after the second dummy edge and changes it as late after each rising edge, so
the master takes each nibble at the next rising edge. The slave releases qspi_io within
four eng_clk cycles (44 ns) after qspi_cs_n rises. A read word holds the register as it
was about two eng_clk cycles before the word's first nibble is driven.

Addresses below are word addresses. An address not listed reads zero and ignores
writes. The reset value is the value after an eng_clk reset, and "kept" marks a
register that such a reset leaves alone.

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 27 10 24

   * - Address
     - Register
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - id
     - RO
     - 31:8 0x544F45, 0 variant
     - 0x544F4500 or 0x544F4501
     - bit 0 set in the WAN variant
   * - 0x0001
     - status
     - RO
     - 31:16 retrain_count, 15:8 port_up, 0 link_up
     - 0
     - live values, port n on bit 8 + n
   * - 0x0002
     - reset
     - RW
     - 7:0 rx_clk of port n, 8 tx_clk, 9 sdram_clk, 10 eng_clk, 11 host_clk,
       12 host_clk_l
     - 0
     - a one starts a reset pulse of the domain, a read shows the pulses running
   * - 0x0003
     - snapshot
     - RW
     - 15:0 snapshots taken
     - 0
     - any write copies every counter, ECC count and queue level in one cycle
   * - 0x0004
     - event_go
     - RW
     - write: 0 go, 1 group. Read: 31:16 events issued, 1:0 event pending of groups
       1 and 0
     - 0
     - a go offers the staged event to the group, and is ignored while that group
       has one pending
   * - 0x0005
     - read_state
     - RO
     - 15:8 NIV, 1 group of the result, 0 a result is held
     - NIV, kept, 0
     - bit 1 keeps the group of the kept result, bit 0 shows a result received since
       the reset
   * - 0x0010 + 2n
     - local_mac, port n
     - RW
     - 15:0 local_mac[47:32]
     - kept
     - source MAC of the ACK frames of port n, zero after the power-on reset
   * - 0x0011 + 2n
     - local_mac, port n
     - RW
     - 31:0 local_mac[31:0]
     - kept
     -
   * - 0x0020 + k, k = 0 to 8
     - event stage
     - RW
     - 31:0 bits 32k+31:32k of ``event_t``, the op in bits 26:24 of word 8
     - 0
     - event to be offered by the next go, with op 0 EV_INSTALL, 1 EV_REMOVE,
       2 EV_CREDIT, 3 EV_READ and 4 EV_NEIGHBOR. Ops 5 and 7 take a slot and do
       nothing. Op 6 is the mover's EV_RELEASE and must not be staged.
   * - 0x0040 + 8n + c
     - counter c of port n
     - RO
     - 31:0, c = 0 rx_frames, 1 rx_dropped, 2 rx_bad_fcs, 3 rx_bad_sum, 4 tx_acks,
       5 to 7 zero
     - kept
     - snapshot
   * - 0x0080 + g
     - ecc, group g
     - RO
     - 31:16 ecc_failed, 15:0 ecc_corrected
     - kept
     - snapshot
   * - 0x0082
     - sdram_level
     - RO
     - 27:16 read_level, 11:0 write_level
     - kept
     - snapshot of the words in the SDRAM read and write queues
   * - 0x0084 + g
     - hash, group g
     - RO
     - 15:0 hash_failed
     - kept
     - snapshot
   * - 0x0100 + k, k = 0 to 3
     - read_context
     - RO
     - 31:0 bits 32k+31:32k of ``context_t``
     - kept
     - last debug read result of either group
   * - 0x0104 + 2i + h
     - read_intervals
     - RO
     - 31:0 bits 32h+31:32h of interval entry i, i below NIV
     - kept
     - same result

The counters are kept in eng_clk and wrap. They count on through a reset of the port's
rx_clk domain and restart from zero after an eng_clk reset.

=============  ======  ==============================================================
Counter        Width   Counts
=============  ======  ==============================================================
rx_frames      32      frames committed to the port FIFO, every class
rx_dropped     32      frames discarded for their length or for FIFO room, and frames
                       whose SFD came while the store was still busy
rx_bad_fcs     32      frames discarded for their FCS or RX_ER
rx_bad_sum     32      committed frames of class CLS_BAD_SUM or CLS_MALFORMED
tx_acks        32      ACK frames started, control frames not included
ecc_corrected  16      corrected words of the group's state RAMs
ecc_failed     16      requests of the group with an uncorrectable word
hash_failed    16      segments of the group with no match and a hash slot check error
=============  ======  ==============================================================

A reset pulse asserts the domain's reset at once for 16 eng_clk cycles, and the reset
is released three cycles of the domain's clock after the pulse ends. Zeros written to
the reset register have no effect. A pulse for rx_clk of port n takes the port down as
a lost RXC would, and the port comes up again once RXC has run for 32 eng_clk cycles
after the pulse. The pulses are cleared only by the power-on reset, so a pulse for
eng_clk still runs its 16 cycles, and so do the pulses written with it. eng_clk is then
in reset for 19 of its cycles, and its units leave reset one cycle later. A write that
sets bit 10 resets the register port as well. A transaction whose qspi_cs_n falls less
than 23 eng_clk cycles after the write's last rising SCK edge is ignored whole, and one
whose qspi_cs_n falls more than 24 cycles after that edge is served.

An event is written as nine staging words and started by a write to event_go. Both
groups are offered the staging words as they stand, so they must not be written while
either group has an event pending. An EV_READ returns the context and interval list of
any index, valid or not, into the read registers, and read_state names the group. The
result is in place for any transaction that starts after a read of event_go has shown
the event taken.

The interval entries read back have the layout given in the specification, section
Out-of-order interval unit. An entry keeps its index for as long as it is valid, so the
valid entries need not fill the low indices, and an index without a valid entry reads as
zero. The order field (bits 57:54) gives an entry's place by distance from rcv_nxt, and
the rank field (bits 52:49) its place by recency, 0 for the newest data.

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
       EVC_REMOVED reaches the host behind the last record and drain of the connection
       and after the transmit side has taken its last ACK request from the scheduler
       table and crossing register, and an install or remove naming the index is
       refused with EVC_BUSY until then.
   * - Remove or install on an index whose removal has not completed
     - Refused with EVC_BUSY.
   * - Register read of a context during its update
     - EV_READ takes a slot like a segment and returns the state after every request
       accepted before it and before any accepted after it.
   * - Register read of an index that is not valid
     - EV_READ returns the context and list as stored, with valid clear.
   * - Debug reads of both groups
     - The read registers hold the last result of either group, and read_state names
       the group. The host keeps one read outstanding.
   * - A second go for a group with an event pending
     - Ignored and not counted in the events issued.
   * - A credit and a segment of one connection in the same round
     - The arbiter serves one request a slot, so they never share one. The order is
       free (round robin decides), and each sees the state the other left. An ACK
       carries the window and SND.NXT in force when its request was made.
   * - A credit repeated after a retrain
     - No effect, because window_edge only moves right and snd_nxt is absolute.
   * - Credits of the two groups
     - They leave the link in one stream in arrival order, and a credit waits while the
       one ahead of it waits for its own group's event queue. Within a group, credits
       go behind mover releases and ahead of register events, except that a register
       event passed once goes next (specification, section Events).
   * - Two requests for one connection in one port's ACK scheduler
     - The newer replaces the older, and the entry is urgent if either was.
   * - An urgent request and a full ACK scheduler table
     - The request replaces its connection's entry, or displaces the oldest non-urgent
       entry, or else the oldest urgent entry. The displaced connection's ACK is owed.
       An owed step in a later sweep slot requests it again or sets ack_owed, and
       when owed steps come faster than sweep slots an owed pass covers every
       connection of the group.
   * - A host control frame and waiting ACKs on one port
     - Urgent ACKs go first, then the control frame, then non-urgent ACKs. A control
       frame is offered only when the port holds it whole.
   * - A tx_clk reset with ACKs and control frames waiting
     - The request in each port's crossing register that the transmit side had not
       taken is the port's first ACK after the reset, and the requests in the
       scheduler table follow. The frame on the wire is cut and not sent again. The
       control frames queued at the ports are lost.
   * - An eng_clk reset with events and segments in the engine
     - A request whose write pass had begun takes effect whole, and one that the reset
       stopped earlier leaves its index alone. A request that takes effect gets its
       record only if the reset came after the first cycle of its write pass, and a
       request that the reset stopped earlier gets none. The walk then
       gives EVC_FAILED and EVC_REMOVED for each installed index, an install that took
       effect included, and EVC_REMOVED for each index that a removal left removing.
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

Hash slot writes in consecutive slots
-------------------------------------

An install or remove writes its hash slot after the request in the next slot of the
group has read its buckets. The lookup lays the pending write over that request's
bucket data by table, bucket and way, or by stash entry, so the request sees the slot
as written. The request after next reads the slot from the RAM. The table gives the
outcome for requests granted in consecutive slots whose tuples share a candidate
bucket. Placement follows the install rule of the specification, section Events.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests in consecutive slots
     - Outcome
   * - Install of a tuple, then a segment of that tuple
     - The segment hits the new slot and is handled as a segment of the installed
       connection.
   * - Install, then an install of another tuple into the same bucket
     - The second install sees the first one's way as taken. It takes another way of
       that bucket, a way of its other candidate bucket or a stash entry, or is refused
       with EVC_STASH_FULL, and it never takes the first one's way. Both tuples hit
       afterwards.
   * - Install, then an install of the same tuple under another index
     - The second install is refused with EVC_BUSY.
   * - Remove, then an install into the same bucket
     - The install sees the removed way as free and may take it.
   * - Remove, then a segment of the removed tuple
     - The segment misses and is an EXC_UNKNOWN exception.

Requirements on the host ASIC
-----------------------------

The host ASIC must meet the following for the engine to deliver what the
specification states.

* Lane deskew. The host aligns each of the 18 forward lanes to link_clk_p and to the
  word boundary, using our training pattern. It absorbs up to four words of skew
  between the left lanes 0 to 3 and the right lanes, fixed after each start-up, and
  tolerates our retrain at any time. The left lanes leave on another PLL than
  link_clk_p, so the host must deskew each of them as a lane of its own phase.
* Return clock. The host clocks its three return lanes from link_clk_p, so they run at
  our frequency with a phase that training takes up once. A free-running host clock
  100 ppm off would move a trained lane by a bit every 17 us.
* Framing. The host accepts a forward frame only with a good CRC and the next expected
  sequence number. With d = (the frame's number - the number expected) mod 2^16, it
  discards a frame with d >= 2^16 - 63 as a repeat and acknowledges again, and
  retrains on a d from 1 to 62, a gap. It discards a record that ends with the abort
  bit.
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
* Register use. The host leaves the event staging registers alone while event_go shows
  an event pending, and keeps one debug read outstanding at a time.
* Control frames. A control frame is a complete Ethernet frame of 14 to 98 bytes
  without FCS.

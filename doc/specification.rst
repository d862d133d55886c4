Specification
=============

The engine terminates the receive side of TCP connections on eight 1000 Mb/s ports.
For each segment of an installed connection it checks the frame, updates the
connection's receive state and its list of out-of-order intervals, returns an ACK with
SACK blocks, and delivers the payload to the host ASIC in sequence order, once. Payload
that arrives ahead of a hole waits in a per-connection ring in SDRAM and is drained to
the host when the hole fills. The host ASIC owns connection setup and teardown. It
installs connections over the register port, returns buffer credits over the link, and
can send short control frames through our transmit path.

The eight ports form two groups of four. Group A holds ports 0 to 3 and group B ports 4
to 7, and each group has its own engine and payload mover. The shell (MACs, parsers,
port FIFOs, ACK builders, SDRAM controller, host link, register bus) is common to both
variants. A connection is named to the host by its cid, the 12-bit value {group,
index}. The WAN variant uses the low 9 bits of the index.

This document gives the rules that the RTL, the Python reference model and the
testbench share. Field layouts are those of the package ``toe_pkg``, and bit numbers
below refer to its packed structures. The pin and bank plan and the clock and reset plan
are separate documents, and the ports and registers as seen from outside the device,
the register map among them, are in the interface document.

Parameters
----------

A package parameter selects the variant, and nothing else differs between them.

==========================  =========  ========  ============
Parameter                   Storage    WAN       Package name
==========================  =========  ========  ============
Connections per group       2,048      512       CONNS
Intervals per connection    4          16        NIV
Buckets per hash table      512        128       BUCKETS
Ring per connection         16 KB      64 KB     2^RING_W
Stash entries per group     8          8         STASH
Hash slot check bits        8          2         CHECK_W
SACK blocks per ACK         4          4         SACK_MAX
Neighbor entries per group  32         32        NEIGHBORS
Engine slot                 12 cycles  same      SLOT_CYCLES
Longest stored frame        1,518 B    same      MAX_FRAME
==========================  =========  ========  ============

Sequence numbers are compared modulo 2^32. A sequence number ``a`` is before ``b``
when bit 31 of ``a - b`` is set (``seq_lt``), and ``seq_le(a, b)`` is
``not seq_lt(b, a)``. Additions and subtractions of sequence numbers below wrap at
2^32.

What the host receives
----------------------

Each committed frame gets one verdict from its group engine, and the mover turns the
verdict into host records. The table lists the outcomes. Record kinds and their
fields are given under Payload mover.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Frame
     - Verdict
     - Host receives
   * - Bad FCS, RX error, runt, over 1,522 bytes with its FCS, no FIFO room, cut off by a stopped RXC
     - not committed
     - nothing (counted in rx_bad_fcs or rx_dropped)
   * - Class CLS_MALFORMED
     - ACT_DROP
     - nothing (rx_bad_sum)
   * - Class CLS_BAD_SUM
     - ACT_DROP
     - nothing (rx_bad_sum)
   * - Class CLS_EXCEPTION
     - EXC_NOT_TCP
     - REC_EXCEPTION with the whole frame
   * - TCP, four-tuple not installed
     - EXC_UNKNOWN
     - REC_EXCEPTION with the whole frame
   * - No match, and a hash slot read by the lookup fails its check
     - EXC_HASH
     - REC_EXCEPTION with the whole frame (hash_failed)
   * - Connection marked failed
     - EXC_FAILED
     - REC_EXCEPTION with the whole frame
   * - Double-bit error in its context or list
     - EXC_ECC
     - REC_EXCEPTION, then REC_EVENT EVC_FAILED
   * - SYN, RST or URG set
     - EXC_CONTROL
     - REC_EXCEPTION, state unchanged, no ACK
   * - ACK flag clear
     - ACT_DROP
     - nothing, no ACK
   * - Not acceptable (RFC 9293 test), such as payload wholly below RCV.NXT without a FIN that lands there
     - ACT_DROP
     - REC_PEER, urgent ACK
   * - No payload and no accepted FIN
     - ACT_HOST, keep 0
     - REC_PEER
   * - FIN at RCV.NXT, without payload or with payload received before
     - ACT_HOST, keep 0
     - REC_PEER with fin set
   * - In-order payload
     - ACT_HOST
     - REC_DATA, then drains (REC_DRAIN, REC_DELIVERED) if a hole filled
   * - Out-of-order payload kept
     - ACT_RING
     - REC_PEER, and the payload later in a drain
   * - Out of order and beyond the ring reach, inside an entry, or list full without eviction
     - ACT_DROP
     - REC_PEER, urgent ACK

Exception records carry the whole stored frame as it arrived, less its FCS. An exception
for a frame that was not looked up, or whose tuple is not installed, carries cid
{group, 0}.

RGMII receive and MAC
---------------------

One instance per port, clocked by the port's rx_clk (its RXC). The PHYs are
strapped for internal delay. RXC arrives centred on the data, and RXD and RX_CTL are
captured on both edges by IDDRX1F cells. RX_CTL carries RX_DV on the rising edge and
RX_DV xor RX_ER on the falling edge.

A frame starts at the first byte after the SFD (0xD5) and ends when RX_DV falls. The
MAC stores the bytes from the destination MAC onward, checks the FCS (CRC-32 of IEEE
802.3) and removes it. A frame is committed to the port FIFO only when it ends with a
good FCS and its checksum class is known. A frame is discarded whole, with
nothing committed, when:

* its FCS is wrong or RX_ER was asserted inside it (counted in rx_bad_fcs, whatever
  else is wrong with it),
* it is shorter than 64 bytes or longer than 1,522 bytes with its FCS (rx_dropped),
* the port FIFO has no room for it (rx_dropped),
* its SFD arrives while the store is still finishing the previous frame (refused,
  rx_dropped),
* RXC stopped or the port's RX domain entered reset before its end (not counted), or
* it is already under way when the port comes up (not counted).

Any run of 0x55 bytes, also none, ahead of the SFD is accepted as a preamble. RX_ER or
another byte before the SFD discards the frame without a count. In-band status between
frames is ignored. The MAC does not filter on the destination
MAC address. Any frame with a good FCS is classified, and the lookup decides
whether it belongs to the engine.

Port activity is tracked in eng_clk from RXC divided by eight. A port is marked down
(port_up low) when RXC has shown no activity for 90 eng_clk cycles (1 us), and up again
once RXC has run without a pause for 32 eng_clk cycles (356 ns). What happens to the
port while it is down is given under Resets and faults.

Parser and checksum
-------------------

One instance per port, in rx_clk, working on the byte stream as it arrives. It
accepts one 802.1Q tag (TPID 0x8100) and no other. The class is decided by the first
rule that applies, in this order:

#. The EtherType after the optional tag is not 0x0800: CLS_EXCEPTION.
#. Fewer than 20 bytes follow the Ethernet header, the IP version is not 4, IHL is below
   5, or the total length is below 4 x IHL or above the bytes present: CLS_MALFORMED.
#. IHL is not 5 (IP options), MF is set or the fragment offset is not zero, or the
   protocol is not 6: CLS_EXCEPTION.
#. The IPv4 header checksum fails: CLS_BAD_SUM.
#. The TCP length (total length minus 20) is below 20, the data offset is below 5,
   or four times the data offset exceeds the TCP length: CLS_MALFORMED.
#. The TCP checksum over the pseudo-header and the TCP length fails: CLS_BAD_SUM.
#. Otherwise CLS_TCP.

A checksum is verified by summing the covered words with the field, so a field of
0xFFFF passes where 0x0000 is computed.

Bytes beyond the IPv4 total length (Ethernet padding) are ignored. TCP options are
skipped by the data offset and not interpreted. The destination IP address is not
checked, because only an installed four-tuple reaches the engine.

For CLS_TCP the parser computes ``tuple_crc`` over source IP, destination IP, source
port and destination port in wire order (CRC-32 of IEEE 802.3, reflected, preset to
all ones and inverted). hash0 is CRC bits 11:0 and hash1 is CRC bits 27:16.

Header summary
~~~~~~~~~~~~~~

The summary is five 64-bit words, written ahead of the frame bytes in the port FIFO.
For a class other than CLS_TCP only src_mac, vlan, vlan_tci, frame_class and
frame_length are filled, and the other fields are zero.

====  =======  ==============  ==================================================
Word  Bits     Field           Meaning
====  =======  ==============  ==================================================
0     47:0     src_mac         peer MAC address
0     63:48    vlan_tci        tag control of the 802.1Q tag, zero without a tag
1     31:0     src_ip          peer IP address
1     63:32    dst_ip          our IP address
2     15:0     src_port        peer port
2     31:16    dst_port        our port
2     63:32    seq             sequence number
3     31:0     ack             acknowledgment number
3     47:32    window          window field, unscaled
3     55:48    tcp_flags       flags byte (FIN bit 0, SYN 1, RST 2, PSH 3, ACK 4, URG 5)
3     59:56    data_offset     TCP header length in 32-bit words
3     62:60    frame_class     CLS_TCP 0, CLS_EXCEPTION 1, CLS_BAD_SUM 2, CLS_MALFORMED 3
3     63       vlan            frame carried a tag
4     10:0     frame_length    stored bytes, FCS removed
4     21:11    payload_length  TCP payload bytes
4     33:22    hash0           CRC bits 11:0
4     45:34    hash1           CRC bits 27:16
4     52:46    payload_offset  first payload byte in the stored frame
4     63:53    spare4          zero
====  =======  ==============  ==================================================

Multi-byte header fields are held as numbers (the first byte on the wire is the most
significant).

Port receive FIFO
-----------------

Each port has a frame store of 512 words of 72 bits (two EBRs), written in rx_clk and
read in eng_clk. A frame record is the five summary words followed by the stored frame,
byte k of a word in bits 8k+7:8k, with the control bits 71:64 zero. The last word is
padded with zero bytes. A record takes 5 + ceil(frame_length / 8) words, from 13 words
for a 60-byte frame to 195 words for a 1,518-byte frame, so the store holds at most 39
minimum-size frames or two full-size ones.

The write pointer is published to eng_clk only at the end of a committed frame, so a
frame is visible to the reader only after its last byte. The summary queue presents the
summaries of committed frames in order (summary_valid, summary, summary_ready). The
mover reads frame bytes at random (fifo_read_address, data one cycle after
fifo_read_enable) and frees space by advancing release_pointer (9-bit word address and a
wrap bit). The mover's reads take precedence over the summary reads, except that the
port asks the mover to hold its reads of the port (summary_request, registered at both
ends) while summary words are due, about a cycle a word. Space is freed in
frame order only. A frame is written as it arrives, and a frame that runs into space
not yet released is discarded whole and counted in rx_dropped. The store's pointers are
set at configuration and never reset, so committed frames survive a reset of the port's
rx_clk domain or of eng_clk. The reader keeps a second position, the first frame
without a verdict, which steps with a pulse from the group engine for each frame
verdict (frame_verdict). An eng_clk reset moves the reader back to it, and a verdict
given in the reset's first cycle still counts.

While the reader has taken every summary of the port, it reads summary words 0 to 3 of
the frame being received each time they are rewritten. The summary of a frame that
arrives at an empty queue is then offered two to three eng_clk cycles after its
commit, the time the frame count takes through its two-flop synchronizer, also while
the mover reads the same store, and a read ahead still running at the commit is
finished first. Otherwise the five words are read after the commit, and the summary is
offered at least eight cycles after it.

Port arbiter
------------

Each group engine takes one request every 12 eng_clk cycles (a slot). The arbiter
serves the four port summary queues round robin in the order port 0, 1, 2, 3, starting
after the port served last, and skips a port that has nothing to offer. The event
queue is served only in a slot for which no port summary waits, and a slot with
neither is a sweep slot. A sweep slot runs an owed step on the index in the owed
register (see ACK scheduler, Owed ACKs) when that register is full and the previous
sweep slot did not serve it. Otherwise it runs one step of the ack-owed sweep on the
next connection index, wrapping at CONNS, and only this step advances the sweep. The
walk after an eng_clk reset has no sweep slots. The port is chosen from the summaries
shown in the cycle before the grant, so a summary that first shows in the grant cycle
waits for the next slot. An install or
remove does not hold back the slot after it, because that slot's lookup sees the hash
slot write (see Connection lookup). After a reset the round robin starts at port 0 and
the sweep at index 0. A port summary is taken (summary_ready) in the cycle after the
grant, and the engine captures the summary in the grant cycle, so the port keeps it on
show for that one cycle more. An event with op EV_SWEEP or an unknown op takes a
slot and a trace pulse and does nothing else.

The engine reports each request it accepts, segment, event or sweep step, on its trace
outputs, one pulse in acceptance order. The trace carries the kind (0 segment, 1 event,
2 sweep), the port within the group, the connection index, the ack_full bit of the
request's port as the update used it and trace_owed, set on a sweep step that acts as
if ack_owed were set (an owed step). The port is the segment's own, the event's for
EV_INSTALL and EV_NEIGHBOR, and the context's as read for other events and sweep steps,
and ACK requests go to the same port. The index is zero for a segment that is not
CLS_TCP, misses, or hits a context that is not valid. The reference model replays
requests in trace order and needs no timing.

Connection lookup
-----------------

Each group has two hash tables, each of BUCKETS buckets of four ways, and an
eight-entry stash. A slot holds the 96-bit four-tuple {src_ip, dst_ip, src_port,
dst_port} as a received segment carries it (so the source is the peer), the 11-bit
connection index and a valid bit, followed by CHECK_W check bits. Check bit i is the
exclusive OR of the slot's other bits j with j mod CHECK_W = i, counted from bit 0 of
the tuple,
so a slot of zeros is consistent and any single flipped bit is seen. CHECK_W is 8 in
the storage variant, which fills the seventh 18-bit slice of its RAM width, and 2 in
the WAN variant. The WAN slot keeps the connection index in CONN_W bits and the two
spare bits carry the checks, because a wider WAN slot would need a fourth EBR for
each of the eight RAMs and the device would run out. Each
table keeps the even and the odd ways in two RAMs, two ways a row, and the four ways
are read in two cycles, each row compared in the cycle after it is loaded, so four
comparators serve both tables. The stash keeps its valid bits and indexes in flops
and its tuples in distributed RAM, in two copies that are compared two entries a
cycle over the four cycles from the first row read, and in a third copy for the tuple
read of a credit or sweep.

A segment is looked up in bucket hash0[BUCKET_W-1:0] of table 0, bucket
hash1[BUCKET_W-1:0] of table 1 and the stash at once. A slot matches when it is valid,
passes its check and its tuple equals the segment's. A slot that fails its check
never matches. When nothing matches and any of the eight table slots read for the
segment failed its check, the verdict is ACT_EXCEPTION with reason EXC_HASH and conn
0, and the group's hash_failed counter counts one. A matching slot is taken even when
another slot of the two buckets fails its check. An install treats a slot that fails
its check as taken, also where it counts the valid ways of the two buckets. A
remove clears its slot by position, writing a consistent empty slot, and the reset
walk writes every slot empty. The stash entries and the tuple read of a credit or
sweep are not checked. Install refuses a tuple that is already present,
so at most one slot matches. Should several match, the first in the order table 0
ways 0 to 3, table 1 ways 0 to 3, stash entries 0 to 7 is taken. A miss gives verdict
ACT_EXCEPTION with reason EXC_UNKNOWN. The engine uses the low CONN_W bits of an
event's conn, and verdicts, traces and ACK requests carry that index. An installed slot
keeps the low CONN_W bits of the index, 11 in the storage variant and 9 in WAN.

An install or remove writes its hash slot after the request in the next slot has read
its buckets and before that request compares tuples (see the table under Receive state
engine). The lookup keeps this pending write and, at the tuple compare, lays it over the
way or stash entry it names, found by table, bucket and way or by stash entry. The
next request's hit, its connection index and an install's placement therefore see the
written slot, a removed way as free and an installed one as taken. The write is found
by its position and never by its tuple, so that an install of another tuple into the
same bucket finds the way taken instead of overwriting it. The request after next
reads its buckets after the write has landed. The tuple read of a credit or sweep
takes the hash RAM read port in the first cycle of the next slot, which no bucket read
and no slot write uses.

The context of each connection records where its slot lies, and remove clears it there
without a search. The slot code is {table, bucket, way} with the way in bits 1:0, the
bucket in bits BUCKET_W+1:2 and the table in bit 11 in both variants, or the stash
entry with slot_stash set.

Receive state engine
--------------------

The engine reads the context and interval list of the looked-up connection, applies the
rules below and writes both back, and it emits a verdict and at most one ACK request for
each request. The list is read, updated and written one row of four entries a cycle,
one row in the storage variant and four in the WAN variant (see the interval unit
below). A request takes longer than a slot, so request n+1 reads the RAMs before
request n has written them.

Cycles are counted from the grant, and a write lands at the end of its cycle. Row r of
the list is read in cycle 7 + r and corrected in cycle 10 + r.

==================================================  ==========  ==========
eng_clk cycles after the grant                      Storage     WAN
==================================================  ==========  ==========
Bucket reads                                        2 to 3      2 to 3
Tuple compare                                       5           5
Context and row 0 read, then a row a cycle          7           7 to 10
Forwarding choice                                   none        9
Context corrected, rows into the row store          10          10 to 13
Acceptance, kept range ready                        11 to 12    11 to 12
Compare pass, row r compared in 13 + r              13          13 to 16
Last row accumulated                                14          17
Resolve                                             15          18
Hash slot written (install, remove)                 16          16
Write pass                                          16          19 to 22
Verdict and trace                                   17          20
Context written                                     18          21
Rows into the write-back row store                  none        20 to 23
Rows written to the RAM                             17          21 to 24
ACK request                                         19          24
==================================================  ==========  ==========

Each SACK block is loaded in the cycle after the write pass has registered its row.
The ACK request leaves in the cycle after the last block in the WAN variant, and in
the storage variant four cycles after the resolve, when the new window is ready. Its
head fields are held from cycle 22 in the WAN variant, where the next request's
update has already started.

Forwarding works on rows. The engine keeps one write-back context register and one
write-back row store, which hold the result of the last request that used its state.
A request whose connection index equals that request's takes the context and every
row from them in place of the RAM data. It chooses in cycle 9, reads its context in
cycle 10 and row r in cycle 10 + r. The request ahead, granted 12 cycles earlier, has
put row r into the store at the end of its cycle 20 + r, which is cycle 8 + r of the
reading request, so every row is there before it is read. The reading request
replaces row r with its own result in its cycle 20 + r, after it has read it.

One write-back store suffices because every RAM write of a request lands before the
request after next reads. Request n writes its last row in cycle 24, and request n + 2
reads from cycle 31 on. A request that does not use its state (a segment that misses,
EV_NEIGHBOR) clears the store's owner flag, so the next request reads the RAM, where
the last result has landed. Reads fall in cycles 7 to 10 of the slot and writes of
row r in cycle 9 + r of it, so a read never meets a write of the same row. Two
segments of one connection in consecutive slots therefore do not stall.

The storage variant writes its row in cycle 17, straight from the write pass, and its
context in cycle 18, so both land before the next request reads in cycle 19. It
therefore has no write-back row store and forwards nothing, and the context register
only feeds the RAM write. Its reads fall in cycle 7 of the slot and its writes in
cycles 5 and 6.

A double error in the context or any row is known in cycle 14, before the hash slot
write and the resolve. The request then writes its context back as read with failed
set, and every row cleared (see the SECDED code below).

Context
~~~~~~~

The context is two 64-bit words, each stored with eight SECDED check bits, 144 bits a
connection.

====  =======  ============  ===================================================
Word  Bits     Field         Meaning
====  =======  ============  ===================================================
0     31:0     rcv_nxt       RCV.NXT
0     63:32    window_edge   absolute right edge of the receive window
1     31:0     snd_nxt       SND.NXT sent in the ACKs
1     35:32    window_shift  our window scale shift
1     37:36    port          port within the group that window updates use
1     38       valid         installed
1     39       failed        state lost, segments go to the host as exceptions
1     40       ack_owed      a non-urgent ACK found no room in the scheduler
1     41       removing      removed, index not yet released
1     42       fin_seen      the peer's FIN is accepted and counted in rcv_nxt
1     54:43    slot          hash slot code or stash entry
1     55       slot_stash    slot is in the stash
1     60:56    neighbor      neighbor entry (peer MAC and tag)
1     63:61    spare         zero
====  =======  ============  ===================================================

SECDED code
~~~~~~~~~~~

Context words, interval entries and the write-back registers use one extended Hamming
(72,64) code, ``secded_encode`` of the package. A RAM word is {check[7:0],
data[63:0]}. Data bit i has the position code given by ``secded_position(i)``, the
values from 3 to 71 that are not powers of two, in increasing order. Check bit k
(k below 7) is the parity of the data bits whose position code has bit k set, and check
bit 7 is the parity of all 64 data bits and check bits 6:0. An all-zero word is a
valid code word. The spare bits 63:58 of an interval entry are written as zero, and
synthesis may drop these constant lanes from the RAM, so a bit flip planted there in
simulation need not have a counterpart in the device. Check bit 6 of an entry covers
data bits 57 to 63, the top bit of order among them, and is stored.

On a read the syndrome s is the recomputed check bits 6:0 xor the stored ones, and p
is the parity of all 72 bits.

* s = 0 and p = 0: no error.
* p = 1 and s is zero, a power of two, or the position code of a data bit: a single
  error, corrected.
* Any other combination (s nonzero with p = 0, or s above 71 with p = 1): an
  uncorrectable error.

Every request that reads a context (a segment that hits, every event but EV_NEIGHBOR,
every sweep step) writes the whole context and list back, so a corrected word is
rewritten by the same request. ecc_corrected adds the number of corrected words of each
request (0 to 2 + NIV), and ecc_failed adds one for each request with an uncorrectable
word. Both are 16 bits and wrap. A request that takes its state from the write-back
register ignores the RAM words, and nothing is corrected or counted for it.

An uncorrectable word in any request writes the context back as read, single errors
corrected, with failed set and the list cleared, and places an event record EVC_FAILED
for the connection in the verdict queue. For a segment the record follows its
EXC_ECC verdict in the next cycle. The request itself is not carried out (an install
does not install, a remove does not remove, a credit is not applied), but EV_READ still
returns the state as read. Segments of a failed connection go to the host as
EXC_FAILED exceptions until the host removes it.

Segment rules
~~~~~~~~~~~~~

These rules apply to a segment of class CLS_TCP. A segment of class CLS_EXCEPTION gets
ACT_EXCEPTION with reason EXC_NOT_TCP, and CLS_BAD_SUM or CLS_MALFORMED gets ACT_DROP,
without lookup.

#. Lookup. A miss gives EXC_UNKNOWN, or EXC_HASH when a slot read for the segment
   failed its check (see Connection lookup).
#. State, checked in this order. An uncorrectable error gives EXC_ECC as above. A
   context with valid clear gives EXC_UNKNOWN with conn 0. failed set gives
   EXC_FAILED.
#. Flags. SYN, RST or URG set gives EXC_CONTROL with no state change and no ACK.
   ACK clear gives ACT_DROP with no ACK.
#. Window and acceptance. WND is window_edge - rcv_nxt if seq_lt(rcv_nxt,
   window_edge), else 0. LEN is payload_length plus one for FIN. The test is that of
   RFC 9293, section 3.10.7.4:

   ======  ======  ===============================================================
   LEN     WND     Acceptable when
   ======  ======  ===============================================================
   0       0       seq = rcv_nxt
   0       > 0     rcv_nxt <= seq < rcv_nxt + WND
   > 0     0       never
   > 0     > 0     rcv_nxt <= seq < rcv_nxt + WND, or
                   rcv_nxt <= seq + LEN - 1 < rcv_nxt + WND
   ======  ======  ===============================================================

   The comparisons are made on offsets from rcv_nxt modulo 2^32. A segment that is not
   acceptable gets ACT_DROP and an urgent ACK (a duplicate ACK), and the interval list
   is unchanged.
#. Payload kept. The kept range is [seq, seq + payload_length) cut to [rcv_nxt,
   rcv_nxt + WND). trim_front is the kept start minus seq, and keep_length is the kept
   length (zero when the cut is empty).
#. No payload. With payload_length 0 and no accepted FIN the segment is a pure ACK:
   ACT_HOST with keep_length 0 (the mover emits REC_PEER), no ACK request, state
   unchanged.
#. In order (kept start = rcv_nxt, keep_length > 0). ACT_HOST, and rcv_nxt advances by
   keep_length. Every entry whose start is at or before the new rcv_nxt is then taken
   off the list. If its end lies beyond rcv_nxt, the bytes [rcv_nxt, end) are drained
   (drain_length = end - rcv_nxt) and rcv_nxt moves to that end. Entries are disjoint
   and do not touch, which leaves at most one entry to extend rcv_nxt. The ACK is
   urgent when an entry was taken off (a hole fill), else non-urgent.
#. Out of order (kept start after rcv_nxt). The segment is dropped with an urgent ACK
   and the list unchanged when the kept end lies more than RING bytes beyond rcv_nxt,
   or when no entry merges and the list is full without an entry to evict. It is
   dropped with an urgent ACK when the kept range lies wholly inside one entry, and that
   entry is written again with rank 0 (a duplicate). Otherwise it gets ACT_RING, the
   whole kept range is written to the ring, and the list is updated as described under
   Out-of-order interval unit.
   All out-of-order cases make an urgent ACK.
#. FIN. The FIN is accepted when the segment is acceptable and seq + payload_length
   equals rcv_nxt after step 7, so the FIN lands at RCV.NXT. This holds for a segment
   kept whole and in order, for one whose front was received before (trim_front > 0,
   kept to its end), for one whose payload lies wholly below rcv_nxt and ends at it
   (ACT_HOST with keep_length 0), and for a FIN without payload at seq = rcv_nxt.
   An accepted FIN advances rcv_nxt by one, sets fin_seen and the verdict's fin bit,
   and makes the ACK urgent. Any other FIN is ignored and not acknowledged, so the
   sender repeats it, and the payload is handled as if the FIN were absent. A FIN on
   a segment kept in the ring is ignored too, and its repetition ends at rcv_nxt once
   the hole is filled. A segment whose payload lies wholly below rcv_nxt and does not
   end at it is not acceptable (ACT_DROP and an urgent ACK). A segment that arrives
   with fin_seen set is handled by the same rules, so a repeated FIN gets a duplicate
   ACK.
#. ACK request. A request carries port = the segment's port, conn, seq = snd_nxt, ack
   = rcv_nxt after the update, window = min(65535, WND' >> window_shift) where WND' is
   step 4 on the new rcv_nxt, blocks = min(SACK_MAX, valid entries), and sack[i] = the
   entry of rank i as [start, start + length). The addresses come from the segment:
   peer_mac = src_mac, vlan and vlan_tci as received, local_ip = dst_ip, peer_ip =
   src_ip, local_port = dst_port, peer_port = src_port. A non-urgent request is not
   sent while ack_full of its port is asserted. ack_owed is set in the context
   instead. A request that is sent clears ack_owed. Urgent requests are always sent.

Verdict
~~~~~~~

One verdict a frame, in acceptance order, into the group's verdict queue. trim_front
and keep_length are nonzero only for ACT_HOST and ACT_RING, and drain_length only for
ACT_HOST. peer_record is set on every ACT_RING verdict and on an ACT_DROP verdict of an
installed connection with ACK set, that is a drop by the acceptance test of step 4 or
by the ring reach, list or duplicate rules of step 8. Other drops (ACK clear, class
CLS_BAD_SUM or CLS_MALFORMED) leave it clear. An event record is a verdict with event_record set, conn and event_code, and
the other fields zero, port included.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
1:0      port          port within the group
3:2      action        ACT_DROP 0, ACT_HOST 1, ACT_RING 2, ACT_EXCEPTION 3
4        fin           FIN accepted
7:5      reason        exception_e code for ACT_EXCEPTION, else 0
18:8     conn          connection index, 0 when not looked up or unknown
29:19    trim_front    payload bytes skipped at the front
40:30    keep_length   payload bytes kept
56:41    drain_length  ring bytes drained behind this segment
60:57    event_code    event_code_e of an event record
61       event_record  no frame, an event record for conn
62       peer_record   REC_PEER for an ACT_RING or ACT_DROP verdict
63       spare         zero
=======  ============  ======================================================

Events
~~~~~~

Events reach the engine through its event queue, which merges mover releases, host
credits and register-bus requests. A held release goes first, then a held credit, then
the register event. A register event that a release or credit has passed goes next,
ahead of both, except that a held release still goes first while verdict_almost_full is
high, because the engine then serves releases only (see Payload mover). An event that
goes first replaces the one on offer, which the engine allows because it captures an
event in the cycle that it takes it.

A register event therefore waits behind at most one release or credit taken while
verdict_almost_full is low, and the engine takes it in the second slot that the arbiter
gives to the event queue at the latest. With no port summary waiting, no reset walk and
verdict_almost_full low throughout, the engine takes it no later than 23 cycles after the
first cycle in which it is pending (event_go bit g set). Each slot that a port request
or the walk takes meanwhile, or in which verdict_almost_full holds the event queue off,
adds 12 cycles.

A credit or sweep step on an
index that is not valid does nothing and makes no record, and a remove of such an index,
one still removing included, is answered with EVC_BUSY. On a failed connection a credit
does nothing and a sweep step makes no ACK, while remove and read work as usual.

* EV_INSTALL hashes {peer_ip, local_ip, peer_port, local_port} with ``tuple_crc`` in
  that order, the order of a received segment's source and destination. It is refused
  with EVC_BUSY when the index is valid or removing or the tuple is installed. Else the
  slot goes into whichever of the two candidate buckets has fewer valid ways (table 0
  on a tie), lowest free way, and when both are full into the lowest free stash entry.
  A full stash refuses with EVC_STASH_FULL. The context is written with valid set,
  rcv_nxt, snd_nxt, window_edge, window_shift, port and neighbor from the event and the
  slot as placed, everything else zero, and the interval list is cleared. Event record
  EVC_INSTALLED.
* EV_REMOVE on a valid index clears its hash slot, clears valid and the interval list,
  sets removing and keeps the other context fields. Its event record EVC_REMOVED enters
  the verdict queue behind the last verdict of the index, and the mover reports it only
  when the removal is complete (see Payload mover). Until the mover releases the index,
  install and remove naming it are refused with EVC_BUSY.
* EV_RELEASE, sent only by the mover, clears removing when removing is set and valid
  is clear, and makes no record.
* EV_CREDIT on a valid connection that has not failed sets window_edge to the new edge
  when seq_lt(old, new), so the right edge does not move left, and sets snd_nxt to the
  credit's value. With window_update set it makes a non-urgent ACK request under the
  ack_full rule, addressed from the hash slot's tuple and the connection's neighbor
  entry (peer_mac, vlan, vlan_tci) and sent on the context's port.
* EV_READ returns the context and interval list of any index, valid or not, to the
  register bus, changes nothing and makes no record, so a register read always
  completes. It passes through the pipeline like a segment and sees the requests
  accepted before it and none after.
* EV_NEIGHBOR writes neighbor entry [neighbor] = {peer_mac, vlan, vlan_tci}.
* A sweep step on an index that is valid, not failed, has ack_owed set and whose port
  does not assert ack_full makes a non-urgent ACK request addressed as for a credit,
  and clears ack_owed.
* An owed step is a sweep step that acts as if ack_owed were set. On an index that is
  valid and not failed it makes the non-urgent ACK request and clears ack_owed when
  its port does not assert ack_full, and sets ack_owed when the port does. On any
  other index it does nothing, as a sweep step would.

=========  =============  ================================================
Bits       Field          Used by
=========  =============  ================================================
282:280    op             all
279:269    conn           all but EV_NEIGHBOR
268:267    port           install
266:235    peer_ip        install
234:203    local_ip       install
202:187    peer_port      install
186:171    local_port     install
170:139    rcv_nxt        install
138:107    snd_nxt        install, credit
106:75     window_edge    install, credit
74:71      window_shift   install
70         window_update  credit
69:65      neighbor       install, neighbor
64:17      peer_mac       neighbor
16         vlan           neighbor
15:0       vlan_tci       neighbor
=========  =============  ================================================

ACK request
~~~~~~~~~~~

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
255:0       sack        sack[i] in bits 64i+63:64i, left edge in the upper half
258:256     blocks      valid blocks, 0 to 4
274:259     window      window field, already shifted
306:275     ack         RCV.NXT
338:307     seq         SND.NXT
354:339     peer_port   destination port of the ACK
370:355     local_port  source port of the ACK
402:371     peer_ip     destination IP
434:403     local_ip    source IP
450:435     vlan_tci    tag control
451         vlan        send with an 802.1Q tag
499:452     peer_mac    destination MAC
500         urgent      urgent request
511:501     conn        connection index
513:512     port        port within the group
==========  ==========  ===================================================

Out-of-order interval unit
--------------------------

Each connection has NIV interval entries, each one 64-bit word with eight SECDED
check bits. The storage variant keeps the four entries (288 bits) in one RAM row and
reads a whole list in one cycle. The WAN variant keeps its sixteen entries in four rows
of four, row {conn, group} holding entries 4 x group to 4 x group + 3, and reads or
writes one row a cycle.

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
31:0     start   first sequence number held in the ring
48:32    length  bytes held, 1 to RING
52:49    rank    0 for the entry with the newest data
53       valid   entry in use
57:54    order   place in ascending start - rcv_nxt, 0 nearest
63:58    spare   zero
=======  ======  ==================================================

A valid entry stays at its index for as long as it exists, and the word at an index
without a valid entry is all zero. With n valid entries, their ranks are 0 to n-1 and
so are their orders. Entries start after rcv_nxt, and no two overlap or touch.

An out-of-order kept range [s, e) that reaches step 8 of the segment rules updates the
list as follows.

* Merge. The new range merges with every entry that overlaps or touches it (an end
  equal to a start counts) into one entry covering all of them, and that entry takes
  rank 0. One segment that fills the gap between two entries joins them.
* Insert. If nothing merges and the list has room, the range becomes a new entry with
  rank 0.
* Evict. If nothing merges and the list is full, the entry with order n-1 (the
  greatest start - rcv_nxt) is evicted when its start lies after s, and the new entry is
  inserted with rank 0. Otherwise the segment is dropped and the list is unchanged.
* Duplicate. A range that lies wholly inside one entry is dropped. It is handled as a
  merge with that one entry, which is written again with the same start and length and
  rank 0.

In one update, every entry that a hole fill takes off, that merges or that is evicted
is cleared. The new entry, merged or inserted, is then written into the lowest index
that is free after those removals, so a duplicate-hit entry can move to a lower index.
Every other entry keeps its index and its start and length.

After each update the ranks and orders are renumbered. The entry that received data (or
the duplicate-hit entry) gets rank 0, and the others follow in the sequence of their
previous ranks. The orders follow the ascending start - rcv_nxt of the entries that
remain, the new entry included. An evicted entry's bytes stay in the ring but are no
longer tracked, and the sender retransmits them, as RFC 2018, section 8 allows a
receiver to discard SACKed data.

SACK blocks are sent in rank order. The first block holds the segment that triggered
the ACK and the later blocks repeat the most recently reported ones, as RFC 2018,
section 4 asks. An ACK for an in-order segment lists the entries from rank 0 in the
same way.

Interval datapath
~~~~~~~~~~~~~~~~~

Both variants use one datapath of four entry lanes, which takes one list row a cycle.
A request's rows wait in a row store from their correction to the write pass, and the
update runs in three phases.

* Compare pass, one row a cycle. Each lane forms its entry's start and end offsets from
  rcv_nxt and compares them with the kept range [s, e). An entry merges when it starts
  at or before e and does not end before s. It ends the merged range when it ends after
  e (in order) or at or after e (out of order), it lies below the range when it ends
  before s, and it is the eviction candidate when its order is NIV - 1. The request's
  accumulators collect the merged bounds (the start of the merging entry that starts at
  or before s, the end of the one that ends the range), masks of the merging entries by
  index, by rank and by order, a mask of the valid entries and of the entries below the
  range by index, the eviction candidate by index and by rank, and the counts of valid,
  merging and lower entries.
* Resolve, one cycle. The accumulators give the decision of the segment rules (take,
  merge, insert, evict or drop), the bounds of the placed entry, its index (the lowest
  index that is neither valid nor removed) and its order (the number of entries below
  the range). The removed-by-rank and removed-by-order masks are turned into the new
  rank and the new order of each of the sixteen old values once, here.
* Write pass, one row a cycle. Each lane clears a removed entry, places the new entry at
  its index, and gives a surviving entry its new rank and order. The row is encoded and
  written to the RAM and to the write-back row store. The lane whose new rank is k, for
  k below SACK_MAX, loads SACK block k.

A surviving entry's new rank is its old rank less the removed entries of lower rank,
plus one only when the request places an entry (insert, merge, duplicate or eviction).
Its new order is its old order less the removed entries of lower order, plus one when
the placed entry sorts before it. A request that places nothing (an in-order segment
that touches no entry, a hole fill that only takes entries off, a dropped segment)
therefore compacts the ranks without shifting them, and block 0 is then the surviving
rank-0 entry. These rules give the renumbering above only on a well-formed list, in
which the ranks and the orders of the valid entries are 0 to n-1. Every list the engine
writes is well formed, and a list with an uncorrectable word is cleared.

The datapath registers have no reset, and those whose inputs are steady load every
cycle. Only the valid and control flops are reset.

Payload mover
-------------

Each group's mover takes the verdicts from the group's verdict queue, a 512 x 72 EBR
queue (two EBRs), in acceptance order. For each one it reads the frame from the port
FIFO, emits host records, ring writes and drain commands, and then advances the port's
release pointer past the frame. A verdict retires only when its records and ring write
have been accepted whole by the next queues. The mover stalls while the record stream, the
write queue or the drain queue is not ready. The engine does not wait for the mover,
because the verdict queue has room for all the frames the four port FIFOs can hold.
While the mover stalls the FIFOs fill, and new frames are refused at the MAC before the
engine sees them, so they are never acknowledged.

The four FIFOs hold at most 4 x 39 = 156 frames, and a frame makes at most two entries
(an EXC_ECC exception and its EVC_FAILED record), 312 in all. verdict_almost_full is
asserted while 192 or more entries are in use, and it holds off new events, including
the walk after an eng_clk reset, except EV_RELEASE. A release waits in a register of its
own in the event queue, and a mover with a second release to hand over while the first
still waits drains no verdict, so a release held by the queue level could stop the group. At most two
events are in the pipeline when it rises, and one release can follow them with an
EVC_FAILED record, so the queue holds at most 312 + 192 + 2 + 1 = 507 entries.

Records
~~~~~~~

For each verdict the mover emits:

* ACT_HOST with keep_length > 0: REC_DATA with the kept payload, frame bytes
  [payload_offset + trim_front, payload_offset + trim_front + keep_length). When
  drain_length is nonzero the mover then queues the drain command {cid, seq = record
  seq + keep_length, length = drain_length}. The command enters the drain queue after
  the REC_DATA has been handed to the host link whole and after all earlier ring
  writes of the group have entered the write queue. The engine never queues a drain
  itself, because the drain would then be ahead of the ring write of its own bytes.
* ACT_HOST with keep_length 0: REC_PEER.
* ACT_RING: a ring write of the kept bytes, the byte with sequence number s at ring
  offset s mod RING of ring {group, conn}, then REC_PEER. The verdict retires when
  both have been accepted whole, so an eng_clk reset between them writes the same
  bytes to the ring again.
* ACT_DROP with peer_record set: REC_PEER. Without it: nothing.
* ACT_EXCEPTION: REC_EXCEPTION with the whole stored frame.
* An event record: REC_EVENT with the event code.

A removal is complete when the host link has committed the last burst of every drain
the mover has queued and no ACK request of the index remains in an ACK scheduler of
the group, in its table or its crossing register. The mover holds the EVC_REMOVED
record until then, emits it behind the last record of the old connection and sends
EV_RELEASE for the index back to its engine. While it waits, the later verdicts of the
group wait too, so other connections of the group see their records delayed by the
drains and ACK requests still pending.

The mover shows the index of the verdict it holds on release_conn. Each port of the
group compares it with its table and its crossing register and registers the result
on removal_held, which is high in the cycle after one in which

* a valid table entry has the index as its conn,
* the crossing register holds a request of the index whose handshake has not yet
  returned to eng_clk, or
* a head word arrives, since the search then compares the head word's conn.

The group engine passes drain_idle to the mover as removal_idle, low while any port of
the group asserts removal_held. release_conn shows the index from the cycle after the
mover loads the verdict, which is the cycle before it first reads removal_idle, so the
ports' result for that index is in place when the wait starts. No request of the index
can arrive once the EVC_REMOVED verdict is in the queue, because the engine makes no
request for an index that is not valid. A request that the transmit side has taken is
no longer counted, and its frame may still be on the wire when EVC_REMOVED is emitted.
A non-urgent entry of the index leaves the table only when its port's transmit side is
idle, and a request in the crossing register through a tx_clk reset stays until the
transmit side takes it after the reset, so the removal waits for both.

A record is two header words followed by ceil(length / 8) payload words, byte k in bits
8k+7:8k and the last word padded with zero bytes. Word 0 is bits 63:0 of
``record_header_t``.

====  =======  ===========  =====================================================
Word  Bits     Field        Meaning
====  =======  ===========  =====================================================
0     3:0      kind         record_type_e
0     6:4      port         global port 0 to 7
0     7        fin          the peer's FIN is reached at seq + length
0     19:8     cid          {group, index}
0     30:20    length       payload bytes that follow
0     31       delivered    set by the host link on REC_DATA only, see Delivered pointer
0     63:32    seq          sequence number of payload byte 0
1     31:0     peer_ack     the peer's acknowledgment number
1     47:32    peer_window  the peer's window field, unscaled
1     63:48    info         per kind, below
====  =======  ===========  =====================================================

=============  ====  =========  ===========  ==================  =========================
Kind           Code  port       length       seq                 info and other fields
=============  ====  =========  ===========  ==================  =========================
REC_DATA       1     segment's  keep_length  summary seq +       drain_length, peer_ack
                                             trim_front          and peer_window set, fin
REC_DRAIN      2     0          1 to 512     first byte          bit 0 set on the last
                                                                 burst of a drain
REC_EXCEPTION  3     segment's  frame bytes  0                   exception_e reason,
                                                                 EXC_NOT_TCP 1,
                                                                 EXC_UNKNOWN 2,
                                                                 EXC_CONTROL 3,
                                                                 EXC_FAILED 4, EXC_ECC 5,
                                                                 EXC_HASH 6
REC_EVENT      4     0          0            0                   event_code_e,
                                                                 EVC_INSTALLED 1,
                                                                 EVC_STASH_FULL 2,
                                                                 EVC_REMOVED 3,
                                                                 EVC_FAILED 4, EVC_BUSY 7
REC_PEER       5     segment's  0            summary seq, plus   0, peer_ack and
                                             payload_length      peer_window set, fin
                                             when fin is set     (clear after a ring
                                                                 write or a drop)
REC_DELIVERED  6     0          0            delivered pointer   0
=============  ====  =========  ===========  ==================  =========================

Fields not named for a kind are zero. The peer's acknowledgment number and window
reach the host in every REC_DATA and REC_PEER. The host thus learns that the peer has
seen its FIN or its data from every acceptable segment of an installed connection,
and from those that are dropped by the acceptance, ring reach, list or duplicate
rules, in verdict order and without waiting for a later record.

Between units a record travels as 72-bit stream words: data in bits 63:0, bit 64 set
on the first word of a record, bit 65 on the last, bits 71:66 zero.

ACK scheduler
-------------

Each port has a scheduler in eng_clk with a table of eight entries, at most one per
connection, and a crossing register that hands one request at a time to tx_clk.
Requests come from the engine, at most one a slot, as two 256-bit words on a bus
shared by the group's four ports: with ack_valid the head word (conn in bits 254:244
and the fields from peer_mac to blocks in bits 243:0, in the order of the table above),
and in the next cycle the SACK word (bits 255:0 of the request). The urgent bit comes
beside the head word, and the port is the one whose ack_valid is set. A request is
placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Request
     - Table
     - Result
   * - either kind
     - holds an entry of the connection
     - The request replaces the entry's contents, and the entry is urgent when either
       is. An entry that turns urgent becomes the youngest, otherwise it keeps its age.
   * - either kind
     - no entry of the connection, one free
     - The request takes the lowest free entry and is the youngest.
   * - urgent
     - full, no entry of the connection
     - The request displaces the oldest non-urgent entry, or the oldest urgent entry
       when none is non-urgent. The displaced request leaves the table unsent, and
       its conn is reported to the group engine, which owes its ACK (see Owed ACKs).
   * - non-urgent
     - full
     - Not sent, because the engine sees ack_full and sets ack_owed instead (segment
       rule 10). One that comes anyway is placed as an urgent request would be, and
       its displacement is reported in the same way.

* ack_full is asserted while all eight entries are in use, one being placed included,
  and while eng_clk, tx_clk or the crossing between them is in reset.
* The oldest urgent entry moves into the crossing register as soon as that is free and
  waits there for the frame on the wire. A non-urgent entry moves only while the
  transmit side is idle, so until then it can still be replaced or displaced. No entry
  moves in the cycle in which a request arrives or in the two after it. An entry in the
  crossing register has left the table, so a newer request of its connection makes a
  new entry.
* The table keeps an entry in two rows of its 16 x 256-bit RAM, the fields ahead of
  the SACK blocks and the blocks, written in the cycle after the search and in the
  next. Storage keeps the table in distributed RAM. WAN keeps it in eight block RAMs,
  which return a row written at an edge only from the next edge on. A move takes two
  cycles. The first row is read into a register of the
  scheduler, which then holds still until the transmit side has taken the request,
  and the blocks pass through the crossing register with the port and urgency. The
  held row reaches tx_clk as held data behind the crossing register's handshake. Two
  requests in consecutive cycles would lose a row, which the engine's one request a
  slot rules out and a simulation check reports.
* The transmit side starts a frame only after the previous frame and its gap have
  ended. It sends an urgent request first, then a host control frame that is queued
  whole, then a non-urgent request.
* When an urgent entry is still in the table, or an urgent request is arriving, as an
  ACK starts, the frame carries min(1, blocks) SACK blocks.

Owed ACKs
~~~~~~~~~

An ACK is owed when its request is not sent because of ack_full (segment rule 10, a
credit or a sweep step), which sets ack_owed in the context, and when its request is
displaced from a full table. The port reports a displacement on ack_displaced, a
one-cycle pulse in the second cycle after the head word of the displacing request,
with the displaced conn on ack_displaced_conn, which is zero in every other cycle.
Urgent and non-urgent entries are reported alike.

The group engine registers the report and takes it into its owed register in the cycle
after the pulse. An eng_clk reset empties both registers. A sweep slot runs an owed
step on the register's index when the register is full and the previous sweep slot did
not serve it, and that step empties the register. A report taken in the cycle of that
grant is stored. The owed step makes the request or sets ack_owed (see Events), so a
displaced request of a valid connection always ends with its ACK requested again or
with ack_owed set.

A report that finds the register full when it is taken, other than in the cycle of a
grant that serves it, is not stored and arms an owed pass. The pass runs from the
sweep step on index 0 that follows the first sweep step on index CONNS - 1 granted
after the cycle in which the report is taken, and every sweep step of the pass, up to
and including index CONNS - 1, is an owed step. A report during a pass arms the pass
after it. A pass makes a request for every valid connection of the group whose port
does not assert ack_full, so it sends ACKs that no connection needed, at most one a
connection a pass.

ack_owed is cleared by the next request of the connection that is sent, urgent or not,
which carries the newer state, and by the sweep step that finds its port's ack_full
low and makes the request. The sweep gets at least every other sweep slot, so with
the slots left over at line rate (Budgets, Engine slots) a pass takes at most 85 ms in
the storage variant and 21 ms in the WAN variant. A register report is served within
two sweep slots, and a report that arms a pass within two passes (171 ms or 43 ms).
From then on the sweep visits the index once a pass while ack_owed stays set. The
request it makes waits in the table until the transmit side is idle, and if it is
displaced again the report starts the sequence again. RFC 9293 allows 500 ms for an
ACK. That is kept when ack_full of the port is low at one of these visits (at least
four in the storage variant) and the transmit side then becomes idle before the
request is displaced. A port whose table stays full, or whose transmit side stays
busy with urgent ACKs and control frames, for hundreds of milliseconds can hold an
owed ACK longer, and so can a host that exceeds the event rate of the Budgets.

ACK and SACK builder, MAC transmit
----------------------------------

One per port in tx_clk. The builder turns a request into a frame and the MAC sends it
with 7 bytes of 0x55, the SFD 0xD5 and an inter-frame gap of at least 12 bytes. TXD and
TX_CTL leave through ODDRX1F cells and TXC leaves edge-aligned with them, since the PHY
adds the delay. The frame bytes after the SFD are:

* Ethernet: destination peer_mac, source the port's local_mac, then 0x8100 and
  vlan_tci when vlan is set, then 0x0800.
* IPv4: 0x45, 0x00, total length, identification 0x0000, flags and fragment 0x4000
  (DF), TTL 64, protocol 6, header checksum, source local_ip, destination peer_ip.
* TCP: source port local_port, destination port peer_port, seq, ack, data offset 5
  plus the option words, flags 0x10 (ACK only), window, checksum, urgent pointer 0.
* Options when n > 0: 0x01, 0x01, 0x05, 8n + 2, then n blocks of left and right edges,
  big-endian. n is the request's block count, cut to one by the trimming rule above.
* Zero padding to 60 bytes, then the FCS.

====== ==============  ============  ====================  ================
Blocks Frame, no tag   Frame, tag    On the wire, no tag   On the wire, tag
====== ==============  ============  ====================  ================
0      64 B            64 B          672 ns                672 ns
1      70 B            74 B          720 ns                752 ns
2      78 B            82 B          784 ns                816 ns
3      86 B            90 B          848 ns                880 ns
4      94 B            98 B          912 ns                944 ns
====== ==============  ============  ====================  ================

Frame sizes include the FCS, and wire times include preamble, SFD and the 12-byte gap.

A host control frame arrives as stream words holding the bytes from the destination MAC
(bit 64 first word, bit 65 last word, bits 68:66 the valid bytes of the last word, 0
meaning 8). It is at most 98 bytes, because the host link drops a longer one, and is
sent as given, with padding to 60 bytes and the FCS added. Each port queues control
frames in a 16-word queue in front of tx_clk and offers a frame to the transmit side
only when it is there whole. A frame of more than 16 words, which the link never
passes, has its 16th word taken as its last and the rest discarded. tx_acks counts ACK
frames, not control frames.

SDRAM controller and reassembly
-------------------------------

The SDRAM is 512 Mb with a 32-bit bus, four banks of 8,192 rows of 512 columns, run at
125 MHz in sdram_clk. Each connection owns a fixed ring of RING bytes. The byte with
sequence number s of connection {group, index} lies at byte address {group,
index[CONN_W-1:0], s[RING_W-1:0]}, 26 bits, which covers the 64 MB in both variants.

=============  ==========  ===============================  ===============================
SDRAM address  Byte bits   Storage                          WAN
=============  ==========  ===============================  ===============================
column 8:0     10:2        ring offset 10:2                 ring offset 10:2
bank 1:0       12:11       ring offset 12:11                ring offset 12:11
row 12:0       25:13       {group, index 10:0, offset 13}   {group, index 8:0, offset 15:13}
=============  ==========  ===============================  ===============================

The bank bits sit just above the column. Consecutive 2 KB pieces of a ring fall in
the four banks in turn and a long access opens the next row while the current one is
read. DQM masks the bytes of a word that lie outside a write.

Write and drain ordering
~~~~~~~~~~~~~~~~~~~~~~~~

Both movers feed one write queue (512 x 72, 4 KB) and one drain queue. A ring write is
split into entries of a header word and at most 32 data words, and an entry stays inside
one 256-byte block of the ring, so it stays in one SDRAM row. Only the first and last
data words can be partial, and their byte enables travel in the header. The SDRAM unit
takes whole entries from the two movers, numbers the write entries in enqueue order, and
stamps each drain command at enqueue with the number of writes enqueued so far. The
write number and the stamp count modulo 2^16, and a drain's stamp is reached when
(writes executed - stamp) mod 2^16 is below 2^15. The rules are:

#. Writes execute in enqueue order.
#. A drain starts only when the number of executed writes has reached its stamp, so it
   reads the bytes that the engine wrote before it filled the hole.
#. A write waits while a drain enqueued before it, and not yet finished, covers any of
   its ring bytes. A new out-of-order segment near the end of the reach maps onto bytes
   just below RCV.NXT that may not have been drained yet.
#. Drains run in enqueue order, each split into bursts. A burst ends at the next
   512-byte boundary of the ring offset or at the end of the drain, so a burst stays
   in one row and does not wrap the ring. Writes may run between bursts.

Each entry waits only for entries enqueued before it, and the mover enqueues a drain
only after the write queue holds all earlier writes of its group. No cycle of waits
can form, so the queues cannot deadlock however the two groups interleave. An entry
leaves its queue only when the SDRAM has completed it.

A drain command (``drain_t``) is:

=======  ============  =================================================
Bits     Field         Meaning
=======  ============  =================================================
11:0     cid           {group, index}
43:12    seq           sequence number of the first byte to drain
59:44    length        bytes to drain
75:60    write_stamp   write entries enqueued before it, set at enqueue
=======  ============  =================================================

A burst is read into the read queue (512 x 72, 4 KB) and handed to the host link, in
host_clk, as one REC_DRAIN record only when all its words are present. The bursts of a
drain leave in order.

Refresh is issued 8,192 times in 64 ms (one every 7.8 us). The timing figures used in
the budgets are assumed for a 125 MHz part and are marked so in the interface document.

Access order
~~~~~~~~~~~~

The controller chooses its next access one cycle ahead. A refresh that is due goes
first. Otherwise a ready write entry and a ready burst take turns while fewer than 256
words wait in the write queue. From 256 words on, writes go first, up to eight entries
in a row, and then a waiting burst goes. A full write queue stalls both movers and the
port FIFOs behind them then fill, while a burst that waits only delays delivery to the
host. Drains are not on the ACK path, so the order has no effect on the ACK bound.

When the write entry at the head waits for a drain (rule 3), a ready burst goes at
once, so the drain it waits for always proceeds. When the next entry is not yet
checked, which takes 8 cycles after the last word of the one before, a burst waits for
it while writes go first.

With the assumed timing and a row miss on every access, an entry of 32 words takes at
most 87 cycles and a burst of 512 bytes at most 155, including the opening and closing
of their rows. While both kinds wait, the two orders share the bus as follows. Shorter
entries, at the ends of a ring write, leave the writes less.

==============================  =============  ============  ============
Order                           Cycles         Writes, Gb/s  Bursts, Gb/s
==============================  =============  ============  ============
Turns, one entry a burst        87 + 155       1.06          2.12
Writes first, eight a burst     8 x 87 + 155   2.41          0.60
==============================  =============  ============  ============

Taking turns alone leaves the writes below the 1.9 Gb/s of two ports that write their
rings at line rate while other ports drain, which is why writes go first above the
level.

Worst-case delays and depths:

* A burst whose stamp is reached and which has room in the read queue waits at most for
  the access in progress (155 cycles), eight entries (8 x 87) and one refresh (20
  cycles), 871 cycles or 7.0 us. A simulation stops when a burst waits longer.
* Below the level a burst waits at most 155 + 87 + 20 = 262 cycles (2.1 us).
* A drain of a whole ring, cut into 33 bursts in the storage variant (16 KB) or 129 in
  the WAN variant (64 KB), therefore ends at most 33 x (871 + 155) cycles = 271 us or
  129 x 1,026 cycles = 1.06 ms after its stamp is reached, as long as the host link
  takes its records. A connection's tracker entry (Delivered pointer) can stay in use
  as long.
* The movers add at most one word an eng_clk cycle, so by the time the access in
  progress at the level ends (155 cycles, 1.24 us) the write queue holds at most 256 +
  112 = 368 words. Beyond that it grows only while ring writes exceed the 2.41 Gb/s of
  the table. A longer run of faster ring writes fills it, and the movers then wait
  while the port FIFOs take the frames (25 us of line rate).
* The read queue keeps its depth of seven bursts, since a burst starts only with room
  for all its words.

Host link
---------

The host link carries records to the host ASIC in link frames with sequence numbers and
a CRC, keeps each frame in a replay buffer until the host acknowledges it, and resends
after a retrain. The return lanes carry the host's acknowledgments, credits and control
frames under a link layer of the same kind, with the replay kept in the host.

Lanes
~~~~~

======================  =====  ===================================================
Pins                    Lanes  Use
======================  =====  ===================================================
link_tx_p[3:0]          4      forward lanes on the left side, clocked by
                               host_eclk_l and host_clk_l
link_tx_p[17:4]         14     forward lanes on the right side, clocked by
                               host_eclk and host_clk
link_clk_p              1      forwarded clock, right side
link_rx_p[2:0]          3      return lanes, right side
======================  =====  ===================================================

Each lane runs at 600 Mb/s, DDR on a 300 MHz edge clock, and carries four bits per
150 MHz host_clk cycle. One forward word of 72 bits leaves every host_clk cycle, lane
k carrying word bits 4k+3:4k with bit 4k first. The left lanes take their words from
host_clk through a small mesochronous FIFO into host_clk_l, whose latency is fixed after
each start-up at up to four words, and the host absorbs it in its lane deskew. The
serializers of each side receive both the edge clock and the divided clock at their
boundary.

The three return lanes are sampled with our right-side edge clock, each through a
DELAYF whose tap is trained on the host's training pattern. They carry 12 bits a
host_clk cycle, one 48-bit return word every fourth cycle, lane k in word bits
16k+15:16k, bit 16k first.

Forward words
~~~~~~~~~~~~~

Bits 71:64 of a forward word say what it is.

============  ===========  ========================================================
Word          Bits 71:64   Contents
============  ===========  ========================================================
Frame head    0x5A         63:48 frame sequence number, 47:32 next return frame
                           we expect, 31:16 return limit, 15:8 body words, 7:0 zero
Frame body    10100 a l f  63:0 record stream data, with f (bit 64) first word of a
                           record, l (bit 65) last word, a (bit 66) record aborted
Frame tail    0xC3         31:0 CRC, 63:32 zero
Link ACK      0x3C         63:48 next return frame we expect, 47:32 return limit,
                           31:0 CRC of the word with this field zero
Training      pattern      every lane sends nibble i of a 64-bit pattern in word i of
                           a 16-word block
============  ===========  ========================================================

The search pattern is 0xB4D66A3A47469A4D and the locked pattern 0x963892A766465D28.
Bits 47:16 of a frame head are filled in each time the frame is sent, so a resent frame
carries the current values and its CRC is computed over them.

A frame is a head, one to 62 body words and a tail, sent back to back. The CRC is CRC-32
of IEEE 802.3 (reflected, preset to all ones, result inverted) over the head and body
words, 72 bits each from bit 0 upward. Frame sequence numbers count modulo 2^16 and
rise by one a frame. Link ACK words fill every cycle in which no frame word is due, so
the host sees our acknowledgment of the return direction continuously.

Records are packed into frame bodies in the order the link takes them, and a record may
continue in the next frame. A frame closes when it holds 62 body words, when its input
has paused for four cycles, or when the replay buffer has no room left for it to grow,
but only while fewer than 63 frames are unacknowledged, so at most 63 are.
A record that an eng_clk reset cut off is closed with a body word that has the abort bit
set, and the host discards the part it has received. The mover sends such a record
again whole.

Replay and acknowledgment
~~~~~~~~~~~~~~~~~~~~~~~~~

Each frame is written to the 1,024-word replay buffer before it is sent, and a table
of 64 frame ends lets an acknowledgment free a frame without a walk. The host
acknowledges with the sequence number of the next frame it expects, in the head of its
return frames and in its return ACK words. We free the frames before that number.
After the power-on reset the first forward frame is number 0, and the first return
frame expected is number 0.
Repeated acknowledgments are harmless. An acknowledgment is due after a frame is
accepted, after a repeat is discarded and after every training.

A receiver of either direction classifies a frame with a good CRC by d = (its number -
the next number expected) mod 2^16. N is the largest number of frames that can be
unacknowledged, 63 forward and at most six (the return limit) in the return direction.

* d = 0: the frame is accepted and committed.
* d >= 2^16 - N: a repeat, discarded and acknowledged again.
* 1 <= d < N: a gap, which starts a retrain.

No other value comes from a correct sender. Our return receiver treats every d of 2^15
or more as a repeat and every other nonzero d as a gap. The sequence numbers must count
at least 2N values. With only N values, a frame resent after a retrain has the number
the receiver expects next and is accepted as new.

Training and retrain
~~~~~~~~~~~~~~~~~~~~

A retrain starts on our side when any of these occur while the link is up:

* a return word or frame with a bad CRC, or return lanes that lose alignment,
* a return word out of place (a head inside a frame, data outside one or beyond its
  count, an ACK word inside a frame, an unknown kind),
* a return sequence gap, or an expected return frame that finds no room,
* no advance of the acknowledgment for 1,200 host_clk cycles (8 us) while a frame is
  outstanding,
* an acknowledgment outside the range from the oldest unacknowledged frame to one past
  the newest frame sent,
* the host's search pattern, or its locked pattern after a normal word, on the return
  lanes, or a reset of host_clk or host_clk_l.

The host starts one on a bad CRC, a sequence gap, a missing acknowledgment, or loss of
the forward lanes. An end that is up and sees the far end's training pattern joins the
same training. During training each end ignores everything but the far end's pattern,
and sends its search pattern until it has aligned to the far end's pattern, and then
its locked pattern. Our end aligns each
return lane by sweeping the DELAYF taps for the widest eye, stepping to its centre and
finding the word phase, which tolerates up to four bits of skew between return lanes.
The link comes up when we have sent 32 locked words and seen 8 from the host, or when a
normal return word follows a locked one. A training episode that has not finished after
65,535 host_clk cycles (437 us) starts again with a full sweep.

After training each end resends from its oldest unacknowledged frame. Frames that the
host acknowledges during the resend are skipped. retrain_count counts retrains,
including those caused by a host_clk reset, and link_up is low from the start of a
retrain until the link is up.

Return direction
~~~~~~~~~~~~~~~~

Bits 47:40 of a return word say what it is.

===========  ===========  ==========================================================
Word         Bits 47:40   Contents
===========  ===========  ==========================================================
Return ACK   0x3C         39:24 next forward frame the host expects, 15:0 low half of
                          the CRC of the word with this field zero, the rest zero
Return head  0x5A         39:24 return frame sequence number, 23:8 next forward frame
                          the host expects, 7:5 type (1 credit, 2 control), 4:0 data
                          words
Return data  0x96         39:0 five data bytes
Return tail  0xC3         31:0 CRC, the rest zero
Training     pattern      every lane sends the same 16-bit pattern, 0x64DB while
                          searching and 0x4CB5 when locked
===========  ===========  ==========================================================

A return frame is a head, its data words and a tail. The CRC is the same CRC-32 over the
head and data words, 48 bits each from bit 0 upward. The frames have these shapes:

* A credit frame holds 2 to 20 data words, two for each credit. A credit is
  ``credit_t`` zero-extended to 80 bits, bits 79:40 in the first data word and bits
  39:0 in the second.
* A control frame holds 2 to 21 data words. The first carries the global port in bits
  39:37 and the byte count, 1 to 98, in bits 36:30, and its other bits are zero. The
  rest carry the frame bytes, five a word, byte k of a word in bits 8k+7:8k. The byte
  count must need exactly the data words present.

A frame with a good CRC but another shape is taken in sequence and dropped.

Return frames carry a separate 16-bit sequence number. We accept a frame whose number is
the next one expected, discard a repeat and acknowledge again, and retrain on a gap. The
host keeps each return frame until we acknowledge it and resends after a retrain, so a
credit lost on the lanes is delivered later. Accepted frames wait in a 128-word receive
queue. The return limit that we send is the next expected number plus the count of
21-word frames that fit in the queue's free space (at most six). It does not move back,
and the host sends only frames numbered below it. An expected frame that finds no room
starts a retrain. Credits of both groups leave the queue in one stream, so a credit
waits while the one ahead of it waits for its own group's event queue.

A credit carries {cid, window_edge, snd_nxt, window_update}, all absolute, so a repeated
or late credit is harmless. It becomes an EV_CREDIT event of the connection's group.
A control frame carries a port and a complete Ethernet frame of at most 98 bytes from
the destination MAC onward, which goes to that port's transmit side.

The credit as it reaches the engine side (``credit_t``):

=======  =============  ================================================
Bits     Field          Meaning
=======  =============  ================================================
11:0     cid            {group, index}
43:12    window_edge    absolute right edge of the host's buffer
75:44    snd_nxt        SND.NXT for the connection's ACKs
76       window_update  send an ACK with the new window
=======  =============  ================================================

Delivered pointer
~~~~~~~~~~~~~~~~~

The host's consumer reads a connection's buffer only up to its delivered pointer, and
only the host link moves it. The link keeps a tracker of connections with unfinished
drains, eight entries a group, each with an outstanding drain count and direct_end, the
end of the data sent directly while a drain runs. Records are taken in commit order.

* A REC_DATA of a connection without an entry gets delivered set, which moves the
  pointer to seq + length. When its drain_length is nonzero an entry is made with one
  outstanding drain.
* A REC_DATA of a connection with an entry gets delivered clear, sets direct_end to seq
  + length, and adds one outstanding drain when its drain_length is nonzero.
* A REC_DATA that needs a new entry while the group's entries are all in use, or that
  adds a drain to an entry already counting 63, is held, and its mover's stream with
  it, until the entry frees or its count falls.
* A REC_DRAIN is committed only after the REC_DATA that filled its hole.
* On the last burst of a drain the count falls by one. At zero a REC_DELIVERED with seq
  = the later of the drain's end and direct_end follows, and the entry is freed.
  Otherwise a REC_DELIVERED with seq = this drain's end follows.
* REC_EXCEPTION, REC_EVENT and REC_PEER never move the pointer.

A FIN reported in a record takes effect when the pointer reaches that record's end.

Register bus
------------

The register bus is a QSPI slave in eng_clk, and its transactions and register map are
given in the interface document, section Register port. It reaches the local MAC
address of each port, the software resets, status and counters, the event staging
registers and the result of the last context read.

An event is staged in one set of registers shared by both groups and offered to the
group named by the go write until that group's engine accepts it, in the order and
within the bound given under Events. local_mac reaches tx_clk as a quasi-static value
through a two-flop synchronizer and may change only while its port is idle. Counters are copied
together when the snapshot register is written. The outcome of an install or remove
reaches the host as a REC_EVENT record on the link, in verdict order, not through a
register.

The result of an EV_READ is kept beside the engine of its group, in a read result unit,
and stays there through an eng_clk reset. The engine holds the state it read from the
first step of the update until it reports the read in step 9, and the unit copies it
meanwhile, four words a cycle, into the half of a distributed RAM that is not shown. The
report makes that half the one shown, so a reset during the copy leaves the last whole
result. The register bus keeps only the group that reported
last (group 0 when both report in one cycle) and whether a result has arrived since its
own last reset. For an address in the read_context or read_intervals range, the bus
sends both units a word index, context words first and then two words an interval
entry. Each unit returns the indexed word from a register, and zero outside the range.
The unit's word register takes the place of the bus's read register, so the word of
the group that reported last joins the read data after that register. A result word is
therefore sampled one cycle later than a live register, like the ECC and level copies.
The select and index pass a second register in each unit, so that the wire from the
bus drives one flop a bit, and the address reaches the word in three cycles. A word
is taken two SCK rising edges or more after its address is set, which is at least 12
eng_clk cycles at 15 MHz and four even with SCK at half of eng_clk, so the added cycle
is hidden. Only 32 bits a group cross from the engines to the register bus, in place
of the whole result of 384 bits (storage) or 1,152 bits (WAN).

The ports count in nine bits, which wrap, and the register bus keeps the whole count
of each of the 40 port counters in a block RAM. A walk visits one counter a cycle and adds how far its low bits have moved since
the last visit. A port counter steps by at most 7 a cycle, so the 280 steps of one
round of the walk cannot wrap nine bits. A snapshot captures the low bits of every
counter in its cycle, and the walk writes the snapshot words into a second block RAM
by the 42nd cycle after it. The first counter word read after a snapshot is driven at
least eight SCK edges later, 48 eng_clk cycles at 15 MHz, and is read from the RAM
three cycles before that, so it is always complete.

Resets and faults
-----------------

Each clock domain has a reset synchronizer, with asynchronous assertion and release
on the domain's clock. The sources of each reset (power-on, PLL lock, the software
reset bits, RXC activity) are listed in the clock and reset plan. The following rules
hold for a reset of one domain alone.

* While a domain is in reset, every port it drives refuses transfers. Its ready and
  valid outputs are low, and no stream of another domain makes progress through it.
* A crossing queue is cleared only as a pair, by a sequencer that first stops both
  sides, so a gray pointer never jumps. A reset of one side alone stops that side and
  keeps both pointers.
* Multi-word entries (frames in a port FIFO, ring writes, drain bursts) are published
  to the reader only at their last word, so a writer reset in mid-entry leaves nothing
  visible. A record from a mover that an eng_clk reset cuts off is closed with an
  abort mark, and the host discards it.
* An entry leaves a queue only when the SDRAM or the host has completed it, so an
  interrupted command is executed again.
* State that holds acknowledged bytes survives a reset of any one domain: committed
  frames in the port FIFOs, the verdict queues, the SDRAM queues and contents, the
  replay buffer, the delivered-pointer tracker and the link sequence numbers of both
  directions. These are cleared only by the power-on reset.

==============  ========================================  ======================================
Domain          Lost or restarted                         Seen outside
==============  ========================================  ======================================
rx_clk[n]       the frame being received                  the port receives nothing, ACKs on
                                                          its TXD continue, other ports go on
tx_clk          the frame being sent, queued control      TX_CTL low, the peer sees a frame cut
                frames                                    short, ACKs resume from the crossing
                                                          register and the scheduler
sdram_clk       the command in progress, repeated after   no SDRAM traffic for the
                the controller re-initialises             re-initialisation, rings intact
eng_clk         connection state, hash tables, neighbor   EVC_FAILED for each installed index,
                tables, ACK schedulers, registers,        exceptions until the host reinstalls
                counters, queued control frames
host_clk        framer position, lane lock, CRC state     a retrain, resend from the oldest
                                                          unacknowledged frame
host_clk_l      left-lane serializers, mesochronous FIFO  a retrain of the whole link
==============  ========================================  ======================================

rx_clk[n]
  The port is marked down when RXC has shown no activity for 1 us, or when its software
  reset pulse comes, and the RX domain is held in reset. The reset reaches the RX
  domain through a two-flop synchronizer on RXC, so it takes effect only once RXC runs
  again, and a frame cut off by the stop cannot commit before it does. The store's
  pointers are not reset, so the frames already committed stay, and the engine and the
  mover go on serving them and the other ports. The port comes up, and its RX domain
  leaves reset, once RXC has run for 32 eng_clk cycles, counted from the end of the
  pulse after a software reset. The MAC takes its first frame after an idle gap. The port's counters are in eng_clk and keep
  counting.
tx_clk
  One tx_clk serves all eight transmit sides. A frame in progress is cut, so the peer
  discards it as a bad frame, and it is not sent again. A handshake sequencer holds the
  crossings from eng_clk until both sides are out of reset, and ack_full is asserted
  meanwhile. The control queue is cleared as a pair, so the control frames queued at
  the port are lost and repaired by the host's TCP retransmission. The host link
  keeps its place in a control frame through the hold, and the queue drops words up
  to the next first word, so a frame cut by the hold is lost whole. A hold that an
  eng_clk reset starts does the same, and a control frame on the wire is cut. The request crossing
  is not cleared. Its two toggles keep their values and only the transmit side stops,
  so a request handed to the crossing register and not yet taken by the transmit side
  is the first ACK the port sends after the reset. A request that the transmit side
  took before the reset is the frame in progress, which is cut. The scheduler may hand an urgent request
  to a free crossing register during the reset, and it waits there in the same way. The
  entries in the scheduler table stay and are sent after the reset. The request
  crossing is cleared as a pair only by a hold that began with an eng_clk reset, which
  also empties the tables. The PHY reset pin is not driven by a tx_clk reset.
sdram_clk
  The controller re-initialises without erasing the rings (precharge all, two auto
  refreshes, load mode register), with no 100 us power-up wait, and resumes with the
  oldest entry of each queue. The write and drain queues, the count of executed writes
  and the read queue keep their contents. A burst cut off in the read queue is read
  again. A reset held beyond the refresh period of 64 ms loses the ring contents, and
  nothing detects it.
eng_clk
  The engine clears its hash tables and stash and then walks all connection indexes
  twice through its own pipeline, one index a slot, before it serves any queue. A request
  whose write pass has begun when the reset comes finishes it, so its index takes that
  request's context and every row of its list. A request that the reset stops earlier
  writes nothing, and its index keeps its old state. An install or removal cut by the
  reset may therefore have taken effect or not, and no other index is touched. The hash
  clear holds the first walk request back until the write pass has ended. A slot
  in which verdict_almost_full is high carries no walk step. In the first pass an
  index whose context was valid, or cannot be corrected, gets an EVC_FAILED record and
  is then put into the removing state with its list cleared. Every word the first pass
  reads is written back, which rewrites single-bit faults without counting them. In
  the second pass each index that is removing gets an EVC_REMOVED record, which the mover holds back in the usual way until the
  host link has committed the index's drains. The movers keep their place in the verdict
  queues, and verdicted frames are delivered ahead of these records. Each port's
  summary queue goes back to its first frame without a verdict, so frames committed
  but not yet verdicted, those the engine had taken among them, are read again after
  the walk and go to the host as EXC_UNKNOWN exceptions. Pending ACK requests are lost, and the port and ECC counters restart from
  zero. Registers return to their reset values, except local_mac, the counter
  snapshot and the read result, which keep their last contents, so the host writes the
  neighbor entries again before it installs. local_mac is kept because the transmit
  side may be sending an ACK through the reset, and it is cleared only by the power-on
  reset. The walk takes at least
  2 x 2,048 x 12 cycles (546 us) in the storage variant and 2 x 512 x 12 cycles
  (137 us) in the WAN variant, and frames that arrive meanwhile wait in the port FIFOs
  or are refused at the MAC once those are full. A reset skips the walk until the
  engine has once finished its hash clear after configuration, because until then the
  context and list RAMs hold the zeros they were configured with and no connection can
  be installed.
host_clk
  A reset of host_clk alone is a retrain. The replay buffer, the frame table, both
  sequence numbers, the delivered-pointer tracker and the intake's drain path are
  kept, and the SDRAM unit resumes its read queue at the first word the intake has
  not taken, so a drain record in progress goes on where it stopped. After training
  the framer resends from the oldest unacknowledged frame. A link state clear
  (eng_clk and host_clk in reset together) empties the intake while the read queue
  keeps its place, and the intake drops the rest of a drain record cut by it.
host_clk_l
  The left lanes stop. The host loses lock on them and retrains. The mesochronous
  FIFO is reset as a pair with the framer stopped, and the link trains again when both
  sides are out of reset.

An access in the first cycle after any reset ends is served normally. A request
refused during the reset is offered again by its source and lost by none.

Budgets
-------

Line rates
~~~~~~~~~~

A minimum-size frame takes 64 bytes plus 8 of preamble and SFD and 12 of gap, 84 bytes
or 672 ns, so one port carries 1.488 M segments/s and four ports 5.952 M/s. A
full-size frame takes 1,538 bytes or 12.3 us and carries 1,460 payload bytes. One
port carries 81,274 segments/s and 949.3 Mb/s of payload, and eight ports 650,190
segments/s and 7.594 Gb/s.

Engine slots
~~~~~~~~~~~~

A slot of 12 cycles at 90 MHz is 133.3 ns, 7.5 M slots/s a group. Four ports of
minimum-size segments use 5.952 M of them (79%), or one segment every 15.1 cycles. An
event takes every slot for which no port request waits, so the event queue keeps at least
7.5 - 5.952 = 1.548 M slots/s at line rate. A port request waits at most for the slot
in progress and the three other ports, 12 + 36 = 48 cycles (see the ACK latency below). The sweep runs in the slots
that remain. With the ports at line rate and events at 1.5 M/s
7.5 - 5.952 - 1.5 = 0.048 M slots/s remain. Owed steps take at most every other one,
so the sweep gets at least 0.024 M slots/s and visits every index within 2,048 /
24,000 = 85 ms (storage) or 21 ms (WAN), and within half that while no ACK is owed. This holds while the host keeps
its credits and register requests for one group below 1.5 M/s on average.

ACK latency
~~~~~~~~~~~

The bound is measured from the last FCS byte of an out-of-order segment on RXD to the
first preamble byte of its ACK on TXD. The worst case has the slot in progress and the
other three ports ahead in the arbiter (an event is granted only in a slot for which no
port request waits) and a maximal frame (98 bytes, tagged, four blocks) just started on
the wire.

=========================================================  =================  =======  =====
Step                                                       Cycles             Storage  WAN
                                                                              ns       ns
=========================================================  =================  =======  =====
Frame commit and summary at the engine port, measured      about 6 rx, 4 eng  96       96
Arbiter wait, the slot in progress and three ports         12 + 36 eng        533      533
Lookup, state read, update, ACK request                    19 or 24 eng       211      267
Request crossing to tx_clk and frame start                 10 tx              80       80
Wire busy with one maximal frame, 98 + 20 bytes            118 B              944      944
Total T, nothing else urgent on the port                                      1,864    1,920
Second urgent ACK, behind a one-block ACK (74 + 20 bytes)                     1,944    2,000
=========================================================  =================  =======  =====

The first row is the longest time from the last FCS nibble on RXD to the eng_clk edge
that samples the summary, 95.8 ns over frames of 60 to 1,518 bytes in a port bench
(runs/port_ooc.md), rounded up. The DDR capture, the byte register and the MAC take
three rx_clk cycles before the end of RX_DV is known, the commit comes two edges after
the frame end so that a frame cut by a stopped RXC is not committed, and the frame
count crosses through two flops with up to a cycle of phase before the reader
registers the summary. The plan's 65 ns (4 rx and 3 eng cycles) left out the two
commit edges and the phase. The row holds while the mover reads the same store,
because the mover holds its reads of the port while the port's summary words are due
(Port receive FIFO). The other eng_clk rows are rounded. Together they are 67
cycles (744 ns) in the storage variant and 72 cycles (800 ns) in the WAN variant, and
the totals use those sums. The arbiter registers its choice a cycle before the grant,
so a summary that first shows in a grant cycle waits for the next slot, and the worst
wait is 48 cycles, one more than the 47 of the architecture's count. The WAN second
ACK meets the bound with no margin in this arithmetic. The limit that verification
checks is the 2,000 ns bound on the measured figure, from the last FCS byte to the
first preamble byte.

The second line follows from the first. Segments X and Y of two connections end 672 ns
apart on one port. X's ACK starts T after X and carries one block because Y's request
waits (it reached the scheduler at most 672 + 840 = 1,512 ns after X ended, 1,568 ns in
the WAN variant). It takes 752 ns, so Y's ACK starts T + 752 - 672 = T + 80 ns after Y
ended.

A run of out-of-order minimum-size segments of different connections, back to back on
one port, adds (w - 672) ns to each later ACK, where w is the wire time of a one-block
ACK. The k-th segment of the run is acknowledged after T + (k - 1)(w - 672) ns.

==================  =====  =======  =======  =======  =======
Frames              w      k = 2    k = 3    k = 4    k = 5
==================  =====  =======  =======  =======  =======
Storage, tagged     752    1,944    2,024    2,104    2,184
Storage, untagged   720    1,912    1,960    2,008    2,056
WAN, tagged         752    2,000    2,080    2,160    2,240
WAN, untagged       720    1,968    2,016    2,064    2,112
==================  =====  =======  =======  =======  =======

So the 2 us bound holds for one and two urgent ACKs per port in both variants. It fails
from the third tagged and the fourth untagged segment of such a run in the storage
variant, and from the third segment, tagged or not, in the WAN variant. A
sustained run has no bound. This is a limit of the wire. A one-block SACK ACK needs
more wire time than a minimum-size segment. No scheduling removes it, and it stands as
a known issue. Out-of-order runs after a loss usually belong to one connection, whose
requests merge.

An install or remove no longer leaves the next slot idle, so it adds nothing to these
figures beyond its own slot, which the arbiter wait already counts as the slot in
progress.

SDRAM
~~~~~

The bus peaks at 32 bits x 125 MHz = 4.0 Gb/s. With 15% of 7.594 Gb/s out of order,
1.139 Gb/s is written and read back once, 2.278 Gb/s, which is 71.2 M of the 125 M
word cycles a second. The overheads below use assumed timing figures (CAS latency 3,
tRCD 3, tRP 3, write recovery 2, refresh 9 cycles).

===========================================================  ===========
Item                                                         M cycles/s
===========================================================  ===========
Data words, written and read                                 71.2
Write entries, 97,529 writes/s of about 7 entries, 8 cycles   5.5
Drain bursts, 278,000/s of 512 bytes, 11 cycles each         3.1
Refresh, one every 7.8 us, 9 cycles                          1.2
Total, of 125                                                81.0 (65%)
===========================================================  ===========

We count 2.8 Gb/s, 70% of the peak, as usable, and the load is 2.28 Gb/s. With
minimum-size segments the bytes are few but the writes many: 8 x 1.488 M x 15% = 1.79 M
writes/s of up to two words, about 10 cycles each, 14% of the cycles.

The usable rate is an average. After a hole fills, its drain reads as fast as the host
link takes the records, so over a window of 100 us reads and writes together can
exceed 2.8 Gb/s. The access order (SDRAM controller and reassembly) then keeps about
2.41 Gb/s for ring writes of whole entries and delays the drains.

Host link rate
~~~~~~~~~~~~~~

The 18 forward lanes at 600 Mb/s carry one 72-bit word a host_clk cycle, 64 data bits
at 150 MHz, 9.6 Gb/s. A frame carries up to 62 body words behind its header word and
ahead of its CRC word, 3.2% of overhead. A full-size segment's record adds two header
words and four padding bytes to its 1,460 payload bytes.

=========================================================  ============  ========
Load                                                       M words/s     Of 150
=========================================================  ============  ========
Full-size payload and record overhead, unframed            120.3         80%
Full-size payload and record overhead, framed              124.2         83%
Minimum-size segments, 11.9 M/s x three words, framed      36.9          25%
Minimum-size exceptions, 11.9 M/s x ten words, framed      122.9         82%
Full-size exceptions, 650,190/s x 192 words, framed        128.9         86%
=========================================================  ============  ========

A segment kept in the ring or dropped by the acceptance, ring reach, list or duplicate
rules adds a REC_PEER of two words. With 15% of the segments out of order this adds
0.20 M framed words/s to the full-size load (124.4 M, 83%) and 3.7 M to the
minimum-size load (40.6 M, 27%). A dropped minimum-size segment costs two words
instead of the three of an in-order one, so drops do not raise that row.

A mover writes one word an eng_clk cycle, 90 M words/s, and the intake streams one
record at a time, so a record that streams while its mover writes it leaves at 90 M
words/s, below the load. Each mover's crossing into host_clk therefore holds 512 words
in block RAM, more than two full-size records. While one mover's record streams, the
other mover keeps writing its next records, and those then leave at the link's rate.

The intake starts a mover record only when it is whole in its crossing. Beside each
crossing a second block RAM pair holds one summary a record (its kind, connection index,
end, drain flag and length in words), so the tracker lookup is done before the record
is chosen and the crossing holds as many records as its 512 words allow. The intake chooses the next
record in the cycle in which the last word of the one before is taken, so records leave
back to back at one word a cycle. Mover records go ahead of drain records, and the two
movers take turns. When the three records before were all mover records, a waiting
drain record goes next, so drains keep at least one record in four and a drain that a
ring write waits for always completes. A REC_DELIVERED counts as part of its drain
record. The drain path enters through a queue of 16 words, and the header of the next
burst is looked up while the burst ahead of it still streams.

The replay buffer holds 1,024 words, 6.8 us of link time at full rate. A frame leaves
it when the host acknowledges it, so at full rate the time from a frame's last word to
its acknowledgment reaching us must stay below (1,024 - 64) words / 150 MHz = 6.4 us.
A return frame of up to 24 words (640 ns) may be ahead of the acknowledgment and the
lanes and synchronizers add about 200 ns, so the host must acknowledge within 5 us of
a frame's last word. At 80% load a retrain fills the 424 words that remain free in
3.5 us. The movers then stall while the engines and ACKs keep running (verdict queue
above).

FIFO and queue depths
~~~~~~~~~~~~~~~~~~~~~

=========================  ===============  ==============================================
Queue                      Depth            Derivation
=========================  ===============  ==============================================
Port FIFO                  512 x 72         39 minimum-size or 2 full-size frames, about
                                            25 us of line rate while the mover stalls
Verdict queue              512 x 72         312 frame entries plus 192 events plus 2 in
                                            flight, 506 at most
ACK scheduler              8 entries and    one pending request per connection, one
                           one register     being handed to tx_clk
SDRAM write queue          512 x 72         about 2.7 full-size ring writes, writes go first
                                            from 256 words, at most 368 when they start
SDRAM read queue           512 x 72         seven bursts of 512 bytes with their headers
Replay buffer              1,024 x 72       above
Delivered-pointer tracker  8 a group        connections with unfinished drains, up to 63
                                            drains each
=========================  ===============  ==============================================

Block RAM
~~~~~~~~~

===========================  =============================================  =======  =====
RAM                          Organisation                                   Storage  WAN
===========================  =============================================  =======  =====
Port receive FIFOs           8 x 512 x 72                                   16       16
Hash tables                  2 x 2 x 2 x 1,024 x 116, WAN 256 x 108         56       24
Context                      2 x 2,048 x 144, WAN 2 x 512 x 144             32       8
Interval lists               2 x 2,048 x 288, 260 bits used                 60       60
Neighbor tables              2 x 32 x 65 in 512 x 36                        4        4
Verdict queues               2 x 512 x 72                                   4        4
SDRAM write and read queues  2 x 512 x 72                                   4        4
Host link replay buffer      1,024 x 72 in two 512 x 72                     4        4
Host link return queue       128 x 42 in two 512 x 36                       2        2
Host link record crossings   2 x 512 x 72                                   4        4
Host link record summaries   2 x 512 x 72                                   4        4
ACK scheduler tables         8 x 16 x 256, WAN only, 8 x 512 x 36 each      0        64
Register bus counters        2 x 40 x 32, one 512 x 36 each                 2        2
Total of 208                                                                192      200
===========================  =============================================  =======  =====

The starting estimate for the storage variant was 144 EBRs. It assumed one hash slot
per connection, which cannot hold 2,048 connections in a 4-way table, and had no
verdict queue. Doubling the hash slots adds 24, the verdict queues add 4, the
return queue 2, the record crossings 4, the counter totals and snapshot of the
register bus 2, and the neighbor tables, moved out of distributed RAM to save LUTs,
4. The storage list keeps 260 of its 288 bits (four entries of 65), which yosys
packs into 30 EBRs of 2,048 x 9 a group. The record summaries beside the record
crossings add 4, so that a crossing holds as many records as its words allow. The
check bits of the storage hash slots take a seventh 18-bit slice in each of the
eight hash RAMs, 8 more, and the link's frame table moved to distributed RAM, one
fewer. The WAN variant keeps its ACK scheduler tables in 64 EBRs to save LUTs, so it
needs 200 of 208 against the storage variant's 192. The estimate put the WAN variant
about 40 below the storage variant, which holds without the scheduler tables. The WAN
hash tables keep even and odd ways in separate RAMs so that a lookup reads two ways
a cycle, and each of the four RAMs of a group fills half of its three EBRs.

Known issues
------------

Where the design or the RTL falls short of these rules, the departure is kept in
the known-issues list, with its reason and the run that showed it.

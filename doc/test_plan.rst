Test plan
=========

Every test of the design checks it against the bit-exact Python reference model. The
testbenches record the order in which each engine accepted segments, events and sweep
steps (its trace), the model replays that order, and every verdict, ACK request or ACK
frame, host record, delivered-pointer record and SDRAM write must match. Two
testbenches run the directed tests:

* the engine testbench drives one group engine's summary and event inputs and checks
  its verdicts, ACK requests, read results and traces, with cases in
  ``tests/cases/engine/`` run by ``make -C tb/engine VARIANT=storage test`` (or wan),
* the top-level testbench drives the pins through our own PHY, SDRAM, host ASIC and QSPI
  models, with drifting clocks, stalls and resets, with scenarios in
  ``tests/cases/top/`` run by ``make test-top-variant VARIANT=storage`` (or wan).

``make test`` runs both in both variants, with lint, packing, the unit tests and the
planted faults. The Murphi models run with ``make model`` outside CI.

A test is landed when its file is in the repository. Its result is kept with the run
records in runs/ and in the known-issues list, and a status says "passes" only where
such a record shows it.

Engine cases
------------

Besides the outputs, the engine testbench checks the slot timing of the
specification. It logs the grant of every segment as the cycle before its summary
is taken, and of every event as the cycle in which it is taken. The traced requests
must be granted exactly one slot apart, and a sweep step takes the slot of its
place in the trace. Every ACK request that matches the model must leave in the
cycle after its grant that the specification's slot table (section Receive state
engine) gives for the variant. A case line marked ``next`` is released once the request on the line
before it is taken, and it must be granted in the next slot.

Some cases also have expectations written from the specification alone, in a file of
the same name ending in ``.expect``. ``tb/engine/expect.py`` reads only the testbench
logs. For each segment, in the order the engine took it, it checks the verdict fields
and the ACK request that leaves in the fixed cycle after the grant. It also checks
context fields of the debug reads, among them the hash slot code, and at the end the
group's hash_failed count. It runs before the model comparison, so a case fails even
when the model and the RTL agree on an outcome that the specification does not give.

Four of the cases are written by ``tests/cases/engine/make_cases.py``.

A case can also pulse a port's displacement report (``displace``). The comparison
then works out every sweep step from the owed register and owed pass rules of the
specification (ACK scheduler, Owed ACKs), with a report pulsed in cycle p taken in cycle
p + 1, and checks the index and the owed flag of each traced sweep step. Each displaced
index must get an owed step, and where the model finds the index valid and not failed
there, an ACK request of the index must leave after the report.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Case
     - Drives
     - Covers
     - Status
   * - ``acceptance_edges.case``
     - acceptance at zero and open windows, segments cut at the right edge, old
       duplicates, probes, sequence numbers across 2^32
     - segment rules 4 and 5
     - landed, result in runs/
   * - ``back_to_back_same_conn.case``
     - segments of one connection in consecutive slots, in-order and out-of-order
       bursts, interleaved connections, a credit and a removal, bit flips planted in
       the state RAMs
     - forwarding, SECDED
     - landed, result in runs/
   * - ``classes.case``
     - every frame class, unknown connections, control flags
     - segment rules 1 to 3
     - landed, result in runs/
   * - ``evict_full_list.case``
     - full lists with new ranges nearer and farther than the farthest entry, merges,
       the ring reach
     - interval unit
     - landed, result in runs/
   * - ``ecc_word_groups.case``
     - WAN only: single and double flips in entries 4 to 15, the three later word
       groups of the list, each followed by back-to-back segments and a credit
     - SECDED over the shared decoders, W1
     - landed, passes (WAN); not applicable in storage
   * - ``entry_index.case``
     - an entry merged away from the middle of the list and its index reused, eviction
       of the farthest entry away from the last index, a duplicate that moves to a
       lower free index, an in-order take that leaves low indices free, debug reads
       after each step
     - interval unit, list by index
     - landed, result in runs/
   * - ``fin_with_payload.case``
     - FIN in order with payload, out of order, after the fill, repeated, beyond a
       trimmed front and at the window edge
     - segment rule 9, S4
     - landed, result in runs/
   * - ``in_order.case``
     - in-order runs on two connections, pure ACKs, a window shift, ack-owed sweeps
     - ACK policy
     - landed, result in runs/
   * - ``install_remove_in_pipeline.case``
     - install and remove with segments in the slots around them, refused installs and
       removes, release, neighbor entries, events held by verdict_almost_full
     - events, S5
     - landed, result in runs/
   * - ``out_of_order_merge.case``
     - holes, touching and overlapping ranges, duplicates inside entries, hole fills
       with drains
     - interval unit, SACK order
     - landed, result in runs/
   * - ``random.case``
     - random traffic on eight connections, seed 1, with random gaps between segments
       of one connection
     - all segment rules
     - landed, result in runs/
   * - ``read_during_update.case``
     - debug reads between segments of one connection in consecutive slots
     - EV_READ
     - landed, result in runs/
   * - ``snd_nxt_from_credit.case``
     - credits that move SND.NXT and the right edge, an older edge, window updates held
       by ack_full and sent by the sweep
     - EV_CREDIT, S3
     - landed, result in runs/
   * - ``stash_overflow.case``
     - seventeen tuples on one pair of buckets, the stash, a refusal, a segment to
       every stash entry, installs into freed entries, a read of every connection
     - lookup, slot code
     - landed, result in runs/
   * - ``stash_tuples.case``
     - credits with window updates and ack-owed sweeps of five stash-held and two
       table-held connections, two stash entries freed and filled again, one under a
       new index and one under the removed index, a credit on a removed index
     - EV_CREDIT, sweep, ACK addresses from the slot
     - landed
   * - ``bridge_then_insert.case``
     - segments that bridge two, three or far-apart entries, each followed by an insert
       into the freed index
     - R15
     - landed, result in runs/
   * - ``duplicate_lower_row.case``
     - WAN only: duplicates of entries in rows 2 and 3 that move to a lower index in
       another row
     - interval datapath, duplicate
     - landed, result in runs/
   * - ``ecc_last_row_storage.case``
     - storage only: single and double flips in the last list row, with a context flip,
       each followed by a segment in the next slot
     - SECDED, double error in a row
     - landed, result in runs/
   * - ``ecc_last_row_wan.case``
     - WAN only: the same in entries 12 to 15
     - SECDED, double error in a row
     - landed, result in runs/
   * - ``evict_full_four.case``
     - storage only: evictions from a full four-entry list, a drop beyond the farthest
       entry, merges at both ends
     - interval unit
     - landed, result in runs/
   * - ``evict_full_sixteen.case``
     - WAN only: the same with the farthest entry at indices 10, 13, 15 and 0
     - interval unit
     - landed, result in runs/
   * - ``hash_write_pairs.case``
     - install then segment, install then install, install of a present tuple, remove
       then install and remove then segment, each pair marked ``next`` so that it
       must be granted in consecutive slots, in table ways and stash entries (made by
       ``make_hash_pairs.py`` with the model's hash)
     - R9
     - landed, result in runs/
   * - ``rank_without_placement.case``
     - in-order segments that touch no entry, hole fills that only take entries off and
       seven kinds of drop, each followed by an out-of-order segment
     - R11
     - landed, result in runs/
   * - ``ring_end_merge.case``
     - merges into an entry that ends at RCV.NXT plus the ring size
     - merged end, planted fault M4
     - landed, result in runs/
   * - ``row_hole_fill.case``
     - hole fills that take entries off every row, with and without a drain, followed
       by inserts and a merge
     - interval datapath
     - landed, result in runs/
   * - ``row_merge_back_to_back.case``
     - back-to-back merges across rows 0 and 2, 0 and 3 and all four, then inserts into
       the freed indices
     - row forwarding
     - landed, result in runs/
   * - ``fin_rules.case`` with ``.expect``
     - FIN behind a received front, FIN below RCV.NXT ending at it across 2^32, FINs
       repeated with and without payload, a FIN kept in the ring and repeated after the
       fill
     - segment rule 9, peer_record
     - landed
   * - ``peer_drops.case`` with ``.expect``
     - a ring write, drops by the duplicate, ring reach and acceptance rules and below
       RCV.NXT, then drops with ACK clear or a bad sum, SYN and an unknown tuple
     - peer_record
     - landed
   * - ``peer_list_full_storage.case``, ``peer_list_full_wan.case`` with ``.expect``
     - a full list that drops a range beyond its farthest entry and evicts for a
       nearer one
     - peer_record, list rule
     - landed
   * - ``hash_check_tuple.case`` with ``.expect``
     - a flipped tuple bit, a neighbor in the other table and a tuple that is not
       installed in the same bucket, remove and fresh install, a failing empty way that
       an install passes over, two flips in one check group
     - hash slot check, EXC_HASH, hash_failed
     - landed
   * - ``hash_check_ways.case`` with ``.expect``
     - failing slots in two ways of one bucket, the slot code of every install read
       back, a failing way that counts as taken when an index is installed again, and
       a reinstall that moves to table 1
     - hash slot check, install placement
     - landed
   * - ``hash_check_fields_storage.case``, ``hash_check_fields_wan.case`` with
       ``.expect``
     - one flip in each field of a slot (highest tuple bit, lowest and highest index
       bit, valid bit, first and last check bit), then remove and fresh install
     - hash slot check, EXC_HASH, hash_failed
     - landed
   * - ``owed_displaced.case``
     - displacement reports served by the owed register with ack_full low and high,
       reports of a removed and of an unused index, a second report while the register
       is full that arms an owed pass with ack_full high on another port, and reports
       13 cycles apart that meet the sweep grants at every phase of the slot, taken both
       in the cycle of a grant that serves the register and in that of a plain sweep step
     - owed register, owed pass
     - landed

Engine resets
-------------

``tb/engine/tb_engine_reset.sv`` runs after the cases in ``make -C tb/engine test``
and checks the engine's state across an eng_clk reset without the model. It drives
the same ports as the case testbench and runs 144 trials a variant, chained, with
EV_RELEASE after each walk as the mover would send it and fresh installs for the next
trial. Each trial resets the engine for 20 cycles (the register bus pulse through the
synchronizer and the unit copy) or 3 cycles (the shortest the synchronizer gives) at
one cycle of the three slots after a chosen grant, so that every step of a request
meets the reset. Half the trials alternate requests on installed and never-installed
indexes around the reset. The others have installs, removes and releases in flight
and a removal of a connection whose list fills every row. Traffic is in-order and
out-of-order segments, credits, neighbor writes and debug reads, with lists of up to
13 entries in WAN.

After each walk exactly the installed indexes must get EVC_FAILED and then EVC_REMOVED,
each once, and the indexes that were removing EVC_REMOVED only. An event granted within
26 cycles before the reset may go either way, for its own index only. No queue may be
served before both passes have run, debug reads must then show every used index
empty and every never-installed index zero, and segments offered again must get
EXC_UNKNOWN. ``+offsets=N``, ``+seed=N`` and ``+verbose`` go through ``RESET_ARGS``.

Top-level scenarios
-------------------

All forty-one run in each variant. Each also checks the ``expect`` lines at its end, and a
``latency`` line checks the time from the last RXD byte of the named segment to the
first TXD preamble byte of its ACK.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Scenario
     - Drives
     - Covers
     - Status
   * - ``smoke.txt``
     - in-order traffic on all eight ports, pure ACKs, sequence numbers across 2^32
     - CI
     - landed, result in runs/
   * - ``bad_frames.txt``
     - checksum and FCS errors, runts, long frames, every exception class
     - frame acceptance, counters
     - landed, result in runs/
   * - ``out_of_order.txt``
     - holes, merges, duplicates and fills on four connections of both groups, drains
       from the rings
     - interval unit, drains
     - landed, result in runs/
   * - ``drift.txt``
     - receive clocks at 100 ppm either side with back-to-back minimum-size segments
     - clock crossings
     - landed, result in runs/
   * - ``latency_one.txt``, ``latency_two.txt``, ``latency_three.txt``
     - one, two and three urgent ACKs on one port with the other ports busy;
       latency_three reaches the arithmetic's worst arbiter wait and must show the
       third and fourth ACK of a run above the bound (generated by
       ``make_latency.py``)
     - R4, R13
     - landed, result in runs/
   * - ``latency_one_event.txt``, ``latency_two_event.txt``
     - one and two urgent ACKs with an event in the slot in progress when the
       segment is offered
     - R13, R14
     - landed, result in runs/
   * - ``arbiter_load.txt``, ``arbiter_turns.txt``
     - minimum-size segments on a group's four ports with a steady credit load, and a
       summary offered just after its port's grant; the arbiter wait must stay within
       48 cycles and reach it
     - R14
     - landed, result in runs/
   * - ``drain_tail.txt``
     - a hole fill whose drain bursts wait behind other mover records while a short
       in-order tail is committed; the delivered pointer must reach the tail's end.
       Drains keep one record in four, so the first burst may follow the fill at
       once, and the check counts the mover records ahead of the drain's last burst
     - R10
     - landed, result in runs/
   * - ``hole_fill_held_writes.txt``
     - ring writes of both groups held during the SDRAM power-up wait while a hole
       fills, and a write onto bytes being drained, then the same with the queue running
     - R2, S2
     - landed, result in runs/
   * - ``drain_delivered.txt``
     - a long drain with in-order data during it and silence after
     - S1
     - landed, result in runs/
   * - ``credit_corrupted.txt``
     - the credit of a zero-window connection corrupted on the return lanes
     - R5
     - landed, result in runs/
   * - ``stall_retrain.txt``
     - host acknowledgments held until the movers stall, then a forced retrain, with
       out-of-order segments during both
     - R8, replay
     - landed, result in runs/
   * - ``fin_payload.txt``
     - FIN on an out-of-order segment with payload, the fill, the FIN repeated
     - S4
     - landed, result in runs/
   * - ``remove_reuse.txt``
     - remove and reinstall of an index while its old payload waits behind a held link
     - S5
     - landed, result in runs/
   * - ``control_frames.txt``
     - host control frames of 14, 60 and 98 bytes while ACKs wait on the same ports
     - transmit order
     - landed, result in runs/
   * - ``ack_sum_carry.txt``
     - four holes on six untagged connections, whose addresses make the IPv4 header
       sum of the four-block ACK carry once, twice and three times, carry again when
       the carry is added back, and fold to 0xFFFF with and without a carry
     - IPv4 checksum of the ACK builder
     - landed, result in runs/
   * - ``fin_partial.txt``
     - FIN behind a received front, FIN below RCV.NXT ending at it across 2^32, repeated
       FINs, a FIN kept in the ring and repeated after the fill
     - segment rule 9, REC_PEER
     - landed
   * - ``peer_drops.txt``
     - a ring write and drops by the duplicate, ring reach, acceptance and list rules,
       with drops by ACK clear and a bad sum in between, then a fill that drains
     - REC_PEER
     - landed
   * - ``host_fin.txt``
     - the host's FIN as a control frame, a credit with SND.NXT past it, the peer's ACK
       of the FIN alone, with data and out of order
     - S3, peer_ack, credit snd_nxt
     - landed
   * - ``hash_check.txt``
     - a flipped tuple bit in a slot of each group, with a neighbor in the other table
       and a tuple that is not installed in the same bucket, the hash_failed registers
       read after a snapshot, then remove and a fresh install
     - hash slot check, REC_EXCEPTION, register 0x0084 + g
     - landed
   * - ``hash_reset.txt``
     - a failing slot, then an eng_clk reset whose walk empties it, the hash_failed
       snapshot read before and after a new snapshot
     - reset walk, hash_failed through an eng_clk reset
     - landed
   * - ``ack_displaced.txt``
     - window updates that fill the table of port 0 while urgent ACKs of one connection
       keep its transmit side busy, urgent ACKs of two more connections that displace
       them, and credits that hold every free slot, so the first report fills the owed
       register and the later ones arm an owed pass
     - owed ACKs
     - landed
   * - ``reset_rx.txt``, ``reset_tx.txt``, ``reset_sdram.txt``, ``reset_eng.txt``,
       ``reset_host.txt``, ``reset_host_l.txt``
     - a reset of that domain alone in mid-traffic with traffic waiting when it ends,
       and in ``reset_rx.txt`` an RXC stopped in mid-frame. ``reset_eng.txt`` runs
       until the engine's walk has passed every index twice, and allows refusals at
       the MAC while it runs
     - R6, port loss
     - landed, result in runs/
   * - ``reset_host_drain.txt``, ``reset_host_drain_mixed.txt``
     - host_clk (and host_clk_l) resets while REC_DRAIN bursts stream on the link,
       alone and with mixed traffic. ``option stream_bytes=1`` checks, without the
       model, that every record is well formed and every byte up to the first hole
       reaches the host once and unchanged
     - read queue and intake through a retrain
     - landed
   * - ``reset_tx_control.txt`` (written by ``make_reset_tx_control.py``),
       ``reset_eng_control.txt``
     - host control frames of 60 to 97 bytes with a tx_clk reset 0 to 2 us later, 40
       times, on ports busy with ACKs, and four eng_clk resets timed to land while
       control frames are on the wire. A frame that is a piece of a control frame, a
       frame longer than 110 bytes with its preamble, or a port that stays silent
       fails
     - control queue and transmitter through a crossing hold
     - landed
   * - ``reset_rx_sfd.txt``
     - frames of 1,000 to 1,400 bytes filled with 0xD5 after the Ethernet header,
       with a reset of the port's receive domain 1 to 3 us after the SFD, on several
       ports. The counters are checked with the cut frames left out
     - MAC after a receive reset
     - landed
   * - ``reset_eng_reinstall.txt``
     - 120 six-byte segments at line rate on all eight ports, an eng_clk reset while
       frames are in the engines, then new tuples on the same indexes and 20 segments
       of 50 bytes a port. ``option frame_records=1`` checks, without the model, that
       each committed segment gets one record that carries its own sequence number,
       length and bytes
     - summary reader after an eng_clk reset
     - landed
   * - ``latency_behind_full.txt``, ``latency_behind_full_busy.txt``
     - a full-size in-order segment and, after the 12-byte gap, a minimum-size
       out-of-order segment of another connection, on one idle port and on all eight
       ports, four times each, with a 2,000 ns latency line for every out-of-order
       segment
     - summary fetch while the mover reads the same store
     - landed

The bytes of every ACK frame are compared with the model, but a checksum fault shows
only in the sums that a scenario produces. In an ACK of a given length every IPv4 header
word but the addresses is fixed, so the connection's addresses decide whether the header
sum carries. ``ack_sum_carry.txt`` therefore also states, with ``option
ip_sum_carry``, ``ip_sum_multiple_carry``, ``ip_sum_refold`` and ``ip_sum_all_ones``,
how many of its untagged four-block ACK frames must reach each kind of sum, and the
checker counts them on the wire and fails the scenario when a count falls short.

The record comparison also depends on the model, so ``fin_partial.txt``,
``peer_drops.txt`` and ``host_fin.txt`` set ``option peer_records``, under which the
checker applies the record rules of the specification on its own. Every committed TCP
segment of an installed connection with ACK set, good sums and none of SYN, RST or URG
must give exactly one REC_DATA or REC_PEER, in the order in which its port received
the segments. The record carries the segment's acknowledgment number and window, a
REC_PEER has no payload and the segment's seq (plus its payload length when fin is
set), a REC_DATA lies inside the segment's payload, and fin is set only for a segment
with FIN. An ``expect record`` line counts
the records of a connection with a given kind, seq, fin or peer_ack, and ``expect
ack_seq`` asks that every ACK frame to a connection's peer after a given time carries
a given seq.

In ``hash_check.txt`` and ``hash_reset.txt`` a ``hashflip`` line flips one bit of a hash slot in the RAM
between two eng_clk edges and writes it to the group's trace, so the model keeps that
slot failing until it is written again. ``regcheck`` reads a register after a
snapshot, or without one, and fails the run on another value. An ``expect record`` line of kind
exception finds a connection's REC_EXCEPTION records by the tuple of the frame they
carry, since an EXC_HASH record has cid {group, 0}. The flips need the RTL hierarchy,
so these scenarios do not run on the netlist.

The top-level testbench logs every displacement report of the ports. For each one the
checker asks for an owed step on the index within 4 CONNS + 2 sweep steps, the longest
that the wait for the wrap and a pass take, and within four for a group's first report,
which finds the owed register empty. Where the model finds the index valid and not
failed at that step, an ACK frame of the connection must leave the port after the
report. ``ack_displaced.txt`` asks with ``option displaced=2 owed_pass=1`` for at least
two reports and an owed pass over every installed index of the group. The planted
faults ``owed`` (the model replays owed steps as plain sweep steps) and ``displaced``
(the owed flags of the first displaced index are cleared before the check) run on this
scenario. Sweep grants are not seen at the top level, so the owed register's timing is
checked only in the engine testbench.

ACK builder unit
----------------

``make test-ack`` drives the ACK builder (rtl/port/ack_transmit.sv) alone in both
variants and compares every byte it sends, preamble to FCS, with frames that
``tb/ack/make_cases.py`` computes from the specification's frame layout. The script
writes ``tests/cases/ack/ack_frames.txt``, and the target fails when the committed file
differs from what it writes. The cases are:

* zero to four SACK blocks, tagged and untagged, and the one-block rule,
* IPv4 header sums with no carry, one carry, several carries, a second carry after the
  fold, and a fold to 0xFFFF, each tagged and untagged at zero, one and four blocks,
* the same kinds of TCP sum, a TCP sum folding to 0xFFFF at every block count, and a
  tagged frame whose two sums both fold to 0xFFFF (the frame carries 0x0000),
* all-ones and all-zero fields, back-to-back requests and a change of ``local_mac``,
* the order of urgent ACKs, host control frames and non-urgent ACKs, and
* 400 random requests from a fixed seed.

It also checks the 12-byte gap and one start pulse a frame. Seven faults planted in a
copy of the RTL each failed the run (runs/ack_builder_tb.md).

Host link units
---------------

``make test-link`` runs the record FIFO testbench and two testbenches of the whole host
link, which drive and check it at its ports with the host ASIC model at the far end of
the lanes. Their results are in runs/link_unit_tb.md.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Testbench
     - Drives
     - Covers
     - Status
   * - ``tb_link_return_lanes.sv`` (``make test-link-lanes``)
     - retrains in mid-traffic by lane shifts, lane drops with a full delay sweep and
       corrupted words, until every word phase and every lane skew of up to four bits
       against each offset of lane 0 has trained (lane offsets 0 to 11); every credit
       and control frame once and in order
     - training, return direction, R5
     - passes
   * - ``tb_link_frames.sv`` (``make test-link-frames``)
     - records of every kind from both movers and the drain path; every forward word
       checked against a model of the frame, ACK word and record formats and of the
       delivered-pointer tracker; 63 frames unacknowledged, a full replay buffer, eight
       drains a group, resends after a timeout and after corrupted words
     - replay, frame table, delivered pointer
     - passes; the ``+held_headers`` case found a record intake fault, fixed

The record FIFO testbench fails when its 20,000 words have not all been read
after 10 ms of simulated time, 35 times a passing run.

The host link and the register bus also check themselves in simulation, in every
testbench and scenario that includes them: the replay input queue's registered
entry loads and flags against its state, the intake's registered hit and kind
flags against the match and the summary, the transmitter's running CRC at its
preset at every frame head, and the register bus's registered write decodes
against the write address. Each of these checks, and the record FIFO time limit,
failed once on a fault planted in a copy of the RTL (runs/host_link_paths_501907b.md).

Full-rate runs
--------------

``make full-rate VARIANT=...`` runs four scenarios outside CI, written by
``tests/cases/top/make_full_rate.py``, and ``tb/top/full_rate.py`` checks each one
again with seven planted faults. Every port carries full-size segments of two
connections, 15% of them out of order.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Scenario
     - Drives
     - Covers
     - Status
   * - ``full_rate.txt``, ``full_rate_60.txt``
     - loss runs of 1 to 10 segments at 949 Mb/s a port and at 60% of that, payload
       rate, out-of-order share, SDRAM use, latency histogram
     - R1, R4
     - 60% passes, line rate a listed miss
   * - ``full_rate_drains.txt``, ``full_rate_drains_60.txt``
     - four ports fill 14.6 KB holes in the same slots while two write to their rings
       and two stay in order
     - R3, R4
     - both pass

Full-rate sender and rate windows
---------------------------------

Every full-rate scenario sets ``option resend=1``. The testbench then sends the PHY
stimulus of each port itself, with the PHY model's receive clock and the same bytes and
gaps, and reads back every ACK frame the port transmits. It resends a segment as a TCP
sender with SACK would:

* after three segments of the same connection that were sent after it have been SACKed
  (the duplicate threshold of RFC 6675, counted in send order),
* after 250 us in which no ACK or SACK block has covered it, doubling for each further
  resend of the segment. A real sender waits 200 ms or more; 250 us is longer than any
  ACK takes in these runs and short enough for a tail loss to be repaired before the
  500 us of settling end,
* after the same 250 us when it was SACKed but stays at the cumulative ACK, because
  the engine may evict an interval it has reported.

A resend goes ahead of the port's next planned frame. The planned loss runs stay as
written, so a scenario still sets its own holes, and the resends add the recovery from
whatever the design refused or dropped. The testbench logs each resend with its cause,
each refusal with the state of the port store and the mover, and the stage counters
every 100 us.

Besides the checks above, a resend run must deliver every byte of every connection to
the host exactly once, with the delivered pointer moving forward over received bytes
only and ending at the end of the stream, and every byte the sender sent must be
acknowledged by the end. The zero-refusal check stays as it was, so a refusal still
fails the run even when the resend repairs it. The report of ``tb/top/full_rate.py``
adds the resends and refusals of each port and a table of 100 us windows from the first
frame with the port rate in Gb/s and frames a second, the SDRAM rate and the share of
sdram_clk cycles with a command, and the host record and intake rates in words a second.
Two further plants cover the new checks: one REC_DATA record committed twice, and one
byte added to a connection's acknowledged stream.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Scenario
     - Drives
     - Covers
     - Status
   * - ``full_rate_holes.txt``
     - WAN only, 949 Mb/s a port, five episodes a port in which one connection opens
       three holes (loss runs of 10, 5 and 2) and fills them from the top, 15% out of
       order, episodes of the ports staggered
     - R1, R4
     - landed, result in the report
   * - ``full_rate_small.txt``
     - 64-byte frames at 1.488 M frames a second on all eight ports, the loss runs of
       ``full_rate`` with 6-byte segments, frame rate instead of payload rate
     - R1, R4
     - landed, result in the report
   * - ``full_rate_timeout.txt``
     - storage only, a tail loss beyond the 16 KB ring that only the sender's timeout
       repairs, with a second connection keeping the port at line rate
     - testbench
     - landed, result in the report

Netlist runs
------------

Both run outside CI on the mapped netlist of ``synth_ecp5 -nowidelut``, built with
the testbench clocks in place of the PLLs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Target
     - Drives
     - Covers
     - Status
   * - ``make netlist-smoke``
     - the smoke scenario with the full checker, every mapped cell but the block RAMs
       and DDR cells rewritten as the logic of its yosys model
     - mapping, block RAM use
     - passes in storage (0110e7c) and WAN (7beda86)
   * - ``make four-state``, ``make four-state-strict``
     - 60 us in Icarus after power-on, every control pin 0 or 1 from 800 ns (link
       pins from 2,100 ns), with QSPI reads of the id, a local_mac write and
       read-back, an install, six segments on port 0 and a counter snapshot read
       back, and every ACK frame checked
     - unknown control outputs and register words after reset and under traffic
     - ``four-state`` passes in both variants; ``four-state-strict`` fails in both
       (rx_dropped of port 0 reads x), runs/four_state.md
   * - ``make four-state-plant``
     - the same on a copy whose power-on reset flop starts at x
     - that the check fails
     - caught

Murphi runs
-----------

``make model`` runs two models, ``model/host_link.m`` and ``model/engine_pipeline.m``,
with rumur. A run fails when it exceeds five minutes, ends without a state count or
reports an error it should not. The design runs check ownership, data, order and
deadlock, and a liveness property that every frame, record and credit arrives. Each
fault run sets one of the rules wrong and must report its own error. The counterexample
of each fault run is written out as a directed test in ``tests/cases/model_cex/``, and
the table names the testbench case that carries it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Run
     - Checks or expected error
     - Carried by
     - Status
   * - host_link
     - order, no loss or repeat, credit equal after quiescence, liveness
     -
     - passes
   * - engine_queues, engine_pipeline, engine_reuse, engine_reuse_shared,
       engine_reuse_almost_full
     - forwarded state, drained bytes, delivered pointer, removal, release under the
       almost-full hold, liveness
     -
     - passes
   * - fault_credit_unsequenced
     - credit lost, ``credit_lost_on_return_lanes.txt``
     - ``credit_corrupted.txt``, corrupted words only, the lane drop not scripted
     - passes
   * - fault_sequence_modulus
     - repeat taken as new, ``sequence_repeat_after_retrain.txt``
     - ``stall_retrain.txt`` in part, the replay buffer not filled with the smallest
       records
     - passes
   * - fault_no_resend
     - liveness violated, ``resend_from_oldest_after_training.txt``
     - ``stall_retrain.txt`` and ``reset_host.txt`` in part, no lane drop in mid-frame
     - passes
   * - fault_delivered_pointer
     - deadlock, ``delivered_pointer_during_drain.txt``
     - ``drain_delivered.txt``
     - passes
   * - fault_engine_drain
     - deadlock, ``engine_queued_drain_one_connection.txt``
     - none with a held mover
     - passes
   * - fault_engine_drain_exempt
     - deadlock, ``engine_queued_drain_two_groups.txt``
     - none
     - passes
   * - fault_release_held
     - deadlock, ``release_held_almost_full.txt``
     - none
     - passes
   * - fault_drain_no_wait
     - stale ring bytes, ``drain_overtakes_ring_write.txt``
     - ``hole_fill_held_writes.txt``
     - passes
   * - fault_no_forwarding
     - stale context, ``forwarding_back_to_back.txt``
     - ``back_to_back_same_conn.case``
     - passes
   * - fault_oldest_first
     - stale context, ``forwarding_newest_first.txt``
     - ``back_to_back_same_conn.case``
     - passes
   * - fault_read_before_land
     - stale context, ``forwarding_write_landing.txt``
     - none directed, ``random.case`` has random gaps between segments of one
       connection
     - passes
   * - fault_early_removal, fault_early_removal_ack
     - old payload and a late ACK after the release, ``index_reuse_old_payload.txt``,
       ``index_reuse_pending_ack.txt``
     - ``remove_reuse.txt`` and ``install_remove_in_pipeline.case`` for the payload,
       none for the ACK
     - passes

The models are cut to sizes that finish within five minutes, and they leave out:

* in the host link model, word framing, partial frames, CRC escapes, lane deskew, the
  return receive-queue limit and a host_clk reset. It has 7 forward frames, a replay
  buffer of 3 frames, sequence numbers modulo 6 and a return window of one frame. Its
  replay timer expires only with both lanes empty, and a training pattern is never
  lost.
* in the engine model, segments of one unit, rings of two units, duplicates, eviction,
  SECDED errors, exceptions and credits. Drains are not split into bursts, the tracker
  is not limited to eight entries, the ACK scheduler is one pending bit a connection,
  and a removal is modelled only after the whole old stream was accepted (FIN), not
  with data still in the ring (RST). Every frame makes one verdict entry, so the
  almost-full threshold is scaled to the port FIFO depth, and the only events are
  remove, install and release. The mover waits for the engine to take its release,
  without the event multiplexer's release register.

The models check the rules, not the RTL. The directed tests carry the rules to the RTL.

Pin check and planted faults
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Test
     - Checks
     - Status
   * - ``python3 tools/check_pins.py constr/toe.lpf``
     - sites, bank voltages, LVDS pairs, PCLKT inputs, configuration pins, and with
       ``--routed`` that every clock input reaches its buffer without fabric
     - passes, and fails on ``bad_rxc_gr_pclk.lpf`` and ``bad_lvds_b_pin.lpf`` of
       ``tests/cases/pins/``
   * - ``python3 -m pytest tests/test_check_pins.py``
     - the committed plan, sixteen planted edits, a missing database, a routed placement
     - landed, result in runs/
   * - ``python3 tools/mutate.py run`` with ``tests/mutations.tsv``
     - M1 moves the phy_reset_n site from C4 to C5 and must be caught by the pin check
     - landed, result in runs/
   * - ``python3 -m pytest tests/test_mutate.py``
     - the fault operators, and that a rewritten line is followed and a deleted one is
       an error
     - landed, result in runs/

The table of planted faults holds M1 (the pin of phy_reset_n, caught by the pin
check), M3 (the verdict step of the receive engine inverted) and M4 (the merged
range's end pick of the interval unit narrowed by a bit), both caught by the
storage engine cases. M2 mutated the rank-compare triangle of the interval unit
that compared all entries at once. That logic was removed with the four-lane
datapath, so M2 left the table and M4 was drawn from the new unit in its place.

Tests not written yet
---------------------

* A scenario that holds one mover while the other runs, for both traces of S2.
* A removal with an ACK request of the index still waiting (S5).
* Register access through the QSPI master model at the top level: every register,
  each reset pulse, and a debug read during traffic. The register bus testbench
  (``make test-regs``) checks counter snapshots, the MAC and event words, the
  reset pulses and the debug read words of the unit with its two result holders.
  It loops the eng_clk reset back to the unit as the top level does, and checks
  that a write with the eng_clk bit, and every pulse written with it, runs 16
  cycles, and that local_mac holds through the reset and clears only at power-on.
* More connections than scheduler entries on one port, for displacement, ack_full and
  the sweep.
* Link faults not yet scripted: a sequence gap, a missing acknowledgment, and loss of
  the forward lanes in mid-frame.
* Place and route of both variants on four seeds from a clean checkout with all four
  reported (``make full`` exists, and no run of it is recorded).
* A four-state run with a second reset, a trained host link and the SDRAM model.

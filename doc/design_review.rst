Design review
=============

The plan was reviewed before design work by working concrete cases through it and
recomputing its budgets. Each fault in the first table was shown with a failing case,
and the architecture was fixed before the units were written. A second pass over the
fixed plan found the five cases of the second table, and the specification now settles
each of them.

Covering tests are named by their file in the repository. A test is landed when its file
is there, and its result is kept with the run records in runs/ and in the known-issues
list. A status says "passes" only where such a record shows it. The commands are
``make -C tb/engine VARIANT=storage test`` (or wan) for the engine cases,
``make test-top-variant VARIANT=storage`` (or wan) for the top-level scenarios and
``make model`` for the Murphi runs. A Murphi fault run passes when the model reports
the error that the fault must cause. The results of every engine case and top-level
scenario on commit 34ea38c are in runs/tests_34ea38c.md: every scenario named below
passes in both variants except reset_eng.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - Eight ports at 949 Mb/s with 15% out of order. After a 14.6 KB hole filled, every
       later in-order segment of that connection went through its ring, so the SDRAM
       needed about 3.9 Gb/s against 2.8 Gb/s usable and the drain never caught up.
     - serious
     - Records carry their sequence number, the host places payload by it, and we
       advance a delivered pointer. In-order payload always goes straight to the host,
       so only out-of-order bytes touch the SDRAM.
     - ``make full-rate``: scenarios ``full_rate`` and ``full_rate_60`` of eight
       ports with 15% out of order, SDRAM use and delivered-pointer order against the
       model (runs/full_rate_storage.md, runs/full_rate_wan.md).
     - passes at 60% of line rate. At line rate one frame (storage) or two (WAN)
       are refused at the MAC while eight ports drain at once (known issues)
   * - R2
     - A drain of [2,460, 3,920) reached the controller while the ring write of those
       bytes still waited behind 3 KB of other writes, and stale bytes went to the host
       as acknowledged payload.
     - serious
     - A drain is stamped with the count of writes enqueued before it and waits until
       they have executed. A write never passes an earlier drain of the same ring bytes.
     - Murphi run fault_drain_no_wait, trace in
       ``tests/cases/model_cex/drain_overtakes_ring_write.txt``. Scenario
       ``tests/cases/top/hole_fill_held_writes.txt``.
     - model run passes, scenario landed, result in runs/
   * - R3
     - Two 14.6 KB drains ahead of another connection's writes in one in-order queue
       held every write for 83 us. The 4 KB write queue filled in 35 us and in-order
       ports refused frames.
     - serious
     - Separate write and drain queues, writes pass drains except on the same ring
       bytes, and drains run in bursts of at most 512 bytes.
     - ``make full-rate``: scenarios ``full_rate_drains`` and ``full_rate_drains_60``,
       four ports draining 14.6 KB holes at once, no MAC refusal counted on in-order
       ports.
     - passes at line rate and at 60% in both variants, after the record crossings
       moved to block RAM (runs/line_rate.md)
   * - R4
     - Out-of-order minimum-size segments of two connections 672 ns apart on one port.
       The second ACK started 2,052 ns after its segment, and an urgent request that met
       a full scheduler table waited for the sweep.
     - serious, partly a wire limit
     - Urgent requests displace non-urgent entries and never wait for the sweep. An ACK
       that starts while another urgent one waits carries one SACK block, which gives
       1,914 ns (1,969 ns WAN) with the ACK request in cycle 19 (24 WAN). Three tagged such segments in a row cannot meet 2 us,
       because a one-block ACK needs more wire time than a minimum-size segment, and
       this stays a known issue.
     - Scenarios ``tests/cases/top/latency_one.txt``, ``latency_two.txt`` and
       ``latency_three.txt``, the last with its third ACK marked as the known wire
       limit. The latency histogram of the full-rate runs.
     - scenarios landed, histogram in runs/full_rate_storage.md (no ACK above 960 ns)
   * - R5
     - A zero-window connection's only credit was lost on the return lanes. Only the
       forward direction replayed after the retrain, so the engine kept advertising a
       zero window and the host kept waiting for data.
     - serious
     - The return direction has its own sequence numbers, CRC and replay in the host,
       and a credit is an absolute right edge, so a repeat is harmless.
     - Murphi runs host_link and fault_credit_unsequenced, trace in
       ``tests/cases/model_cex/credit_lost_on_return_lanes.txt``. Scenario
       ``tests/cases/top/credit_corrupted.txt``.
     - model runs pass, scenario landed, result in runs/
   * - R6
     - sdram_clk reset alone with a SACKed write queued. The queue's gray read pointer
       jumped to zero while eng_clk kept writing, and a host_clk reset cleared the
       replay buffer and sequence numbers.
     - serious
     - Crossing queues reset only as pairs behind a sequencer, entries retire on
       completion, state holding acknowledged bytes survives any single-domain reset, a
       host_clk reset is a retrain and an eng_clk reset fails and reports every
       connection.
     - Scenarios ``reset_rx.txt``, ``reset_tx.txt``, ``reset_sdram.txt``,
       ``reset_eng.txt``, ``reset_host.txt`` and ``reset_host_l.txt`` in
       ``tests/cases/top/``, each in mid-traffic with traffic waiting when the reset
       ends.
     - landed, result in runs/
   * - R7
     - Ports 2, 3 and 4 were placed in bank 1, which has only two PCLKT inputs (D13,
       E13). C13 and C14 are GR_PCLK pins, too slow for RGMII capture.
     - serious
     - Ports 1 and 2 in bank 0, 3 and port 4 transmit in bank 1, port 4 receive and 5
       in bank 2, 6 and 7 in bank 3 and 0 in bank 7, each RXC on a PCLKT input that
       the router reaches without fabric.
     - ``tools/check_pins.py`` on ``constr/toe.lpf`` and on
       ``tests/cases/pins/bad_rxc_gr_pclk.lpf``, with the routed check of the placement
       test design. ``tests/test_check_pins.py``. Planted fault M1 of
       ``tests/mutations.tsv``.
     - check passes on the committed LPF and fails on the bad file, the pytest suite
       and M1 landed, result in runs/
   * - R8
     - A retrain at 80% link load filled the 424 free replay words in 3.5 us. Both
       movers stalled and the engines stalled with them, so SACKs of later out-of-order
       segments were more than 1.5 us late.
     - serious
     - Header processing is decoupled from payload movement. The verdict queue holds an
       entry for every frame the port FIFOs can hold, so engines and ACKs keep running
       and new frames are refused at the MAC.
     - Scenario ``tests/cases/top/stall_retrain.txt``.
     - landed, result in runs/

Cases on the fixed plan
-----------------------

Each case below held for the plan as written. The rule column names the section of the
specification that now settles it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 24 16 17 10

   * - Case
     - Failing case
     - Severity
     - Rule in the specification
     - Model run
     - Testbench
     - Status
   * - S1
     - RCV.NXT 1,000 with bytes 2,000 to 9,999 in the ring. The hole fills, a drain
       starts, and the last segment, 10,000 to 10,999, goes straight to the host during
       it. When the drain ended the delivered pointer stopped at 10,000, so the consumer
       could not read the last 1,000 bytes and the connection hung.
     - serious
     - Host link, Delivered pointer. The tracker keeps direct_end for a connection with
       unfinished drains, and when its last drain ends REC_DELIVERED moves the pointer
       to the later of the drain end and direct_end (11,000 here). Drained data waits
       for its filling record.
     - engine_queues and engine_pipeline pass. fault_delivered_pointer deadlocks,
       trace in ``delivered_pointer_during_drain.txt``.
     - ``tests/cases/top/drain_delivered.txt``
     - model runs pass, scenario landed, result in runs/
   * - S2
     - Both groups share the SDRAM queues. Drain D1 of group A waits for write W1, still
       at mover A, D2 of group B queues behind D1, and group B's write W2 onto D2's
       bytes enters the write queue ahead of W1. Each queue waits on another for good,
       and every port ends up refusing frames.
     - serious
     - Payload mover, Records, and SDRAM controller, Write and drain ordering. The
       mover queues a drain after its filling record and after every earlier ring write
       of its group has entered the write queue, stamped with the count of all writes
       enqueued so far, so every wait points to an older entry.
     - engine_queues passes. fault_engine_drain (one connection) and
       fault_engine_drain_exempt (two groups) deadlock, traces in
       ``engine_queued_drain_one_connection.txt`` and
       ``engine_queued_drain_two_groups.txt``.
     - ``tests/cases/top/hole_fill_held_writes.txt`` holds the write queue with writes
       of both groups and a write onto bytes being drained. No scenario yet holds one
       mover while the other runs, as both traces need.
     - model runs pass, scenario landed, result in runs/, held-mover scenario not
       written
   * - S3
     - After the host closed its side with a FIN sent as a control frame, the engine
       kept building ACKs with the old SND.NXT, which the peer discards as unacceptable,
       and no record told the host that its FIN had been acknowledged. The upload
       stalled.
     - serious
     - Events (EV_CREDIT) and Records. Credits carry SND.NXT and every ACK uses it.
       REC_DATA and REC_PEER carry the peer's acknowledgment number and window, also
       for segments without payload. The host sends a credit after every change of
       SND.NXT (interface document, Requirements on the host ASIC).
     - none, the models do not carry sequence state
     - ``tests/cases/engine/snd_nxt_from_credit.case``. REC_PEER fields are compared in
       every scenario with pure ACKs, such as ``tests/cases/top/smoke.txt``.
       ``tests/cases/top/host_fin.txt`` sends the host's FIN as a control frame and
       checks the peer's ACK of it in a record and the later ACKs' SND.NXT.
     - landed, result in runs/
   * - S4
     - A FIN on the last data segment arrived ahead of a hole and went to the host as an
       exception with its payload, ahead of the missing bytes and without a SACK. The
       sender repeated it after the retransmission, and the host received those bytes
       twice.
     - serious
     - Segment rules, step 9. A FIN segment's payload is handled like any other. The
       FIN is accepted only when it lands at RCV.NXT with the payload kept whole, and is
       otherwise left unacknowledged, so the sender repeats it.
     - none, the models do not carry segment contents
     - ``tests/cases/engine/fin_with_payload.case`` and
       ``tests/cases/top/fin_payload.txt``
     - landed, result in runs/
   * - S5
     - During a retrain, with 1,460 bytes of connection 7 in a port FIFO, the host
       removed 7 and installed a new connection at the same index. The old payload then
       reached the host as records of the new connection, and a queued drain would have
       done the same.
     - serious
     - Events (EV_REMOVE, EV_RELEASE) and Payload mover. The removal waits in the
       verdict queue behind the index's last verdict. The mover reports EVC_REMOVED only
       when every drain it queued is committed and no ACK request of the index remains
       in a scheduler, then releases the index. Install or remove naming the index is
       refused with EVC_BUSY until then.
     - engine_reuse and engine_reuse_shared pass. fault_early_removal and
       fault_early_removal_ack report old payload and an ACK after the release, traces
       in ``index_reuse_old_payload.txt`` and ``index_reuse_pending_ack.txt``.
     - ``tests/cases/engine/install_remove_in_pipeline.case`` and
       ``tests/cases/top/remove_reuse.txt``. No scenario holds an ACK request of the
       index at the removal, and the mover does not yet wait for one.
     - model runs pass, scenarios landed, result in runs/, pending-ACK scenario not
       written

The traces are in ``tests/cases/model_cex/``.

Review of the WAN interval schedule
-----------------------------------

The architecture read a WAN connection's sixteen interval entries in one cycle from
a 1,152-bit row. Commit 614348d reads, corrects, encodes and writes them four a cycle
over four cycles, reads the hash ways two a cycle, and moves the neighbor table to
block RAM. The change was reviewed against the requirements and the architecture by
working back-to-back requests of one connection (two and three deep, and C, D, C),
corrected and uncorrectable errors while the next request reads, an install, credit
and sweep in one slot, an eng_clk reset during the write-back, and every same-cycle
read and write of one RAM address through the schedule cycle by cycle, and by
recomputing the slot, ACK and EBR budgets. No case gave wrong data, a lost update or
a stall. The reset case missed a reset between the first write step and the load of
the context register, which wrote the last request's context at the cut request's
index. The write pass now runs to its end through a reset (specification, Resets and
faults). The faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - W1
     - The engine cases plant bit flips only in stored words 0 to 3, all in the first
       word group of the WAN list. With the single-error count of groups 1 and 2
       zeroed in a copy of the RTL, every committed case still passed.
     - test gap
     - A case with single and double flips in entries 4 to 15, each followed by
       back-to-back segments and a credit. With the same fault it reports
       ecc_corrected 0x2 against 0x6.
     - ``tests/cases/engine/ecc_word_groups.case`` (WAN only), passes
   * - W2
     - The run records of the two engine changes each measured their own change. The
       committed engine, with both, is 13,634 LUT sites in WAN, not 16,520, and the
       storage interval RAM takes 30 EBRs a group, not 32.
     - documents
     - The specification's Block RAM table, the known issues and the full-size record
       give the synthesis of the committed state.
     - runs/full_size_ff0286f.md
   * - W3
     - The WAN interval RAM keeps the six spare bits of each entry, which now pass
       through the flops of the group write path, so it takes 32 EBRs a group where
       the storage RAM of the same shape takes 30.
     - resource
     - None yet. WAN uses 136 of 208 EBRs.
     - runs/full_size_ff0286f.md
   * - W4
     - The EV_NEIGHBOR write of the neighbor table meets its every-cycle read. The
       undefined word reaches only that event's own ACK request fields, which are not
       used, and the table is read again in the next cycle.
     - none
     - None needed. The engine RAMs' collision assertion does not cover this table,
       which is not an engine_ram.
     - by reading only

Review of the interval datapath revision
----------------------------------------

The WAN variant of the first build could not be placed, so the interval datapath, the
hash slot write and the record intake were revised. The revised plan was reviewed in
the same way, by working cases through it, and seven faults were shown. The design
follows the fixed plan with the departures listed in the last rows.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R9
     - A pending hash slot write keyed by tuple. Install I1 of T1 takes table 0,
       bucket b, way 2 in slot k. Install I2 of T2 into the same bucket in slot k+1
       reads the RAM, sees way 2 free and takes it too, so T1 is lost while its index
       stays allocated. A remove followed by an install fails the other way.
     - serious
     - The lookup lays the pending write over the bucket data of the next request by
       table, bucket and way, or by stash entry. The slot after an install or remove
       is no longer left idle. The outcome of each pair is in the interface document.
     - ``tests/cases/engine/hash_write_pairs.case`` (install then segment, install
       then install, remove then install, remove then segment, both variants). The
       testbench releases the second request of each pair once the first is taken and
       fails the case unless it is granted in the next slot.
     - passes
   * - R10
     - A hole fill F queues a 500-byte drain D, and the sender's 100-byte tail G
       follows. With mover records ahead of drain records, G is committed before D,
       and a pointer that moved only to D's end would strand G.
     - serious
     - When the last drain of a connection completes, the delivered pointer moves to
       the larger of the drain's end and the end of the in-order records committed
       meanwhile.
     - top-level scenario of a hole fill and a short tail while the drain waits
       behind mover records; the engine pipeline model
     - see the test record
   * - R11
     - Storage, X = [5000, 6000) rank 1 and Y = [7000, 8000) rank 0. Three in-order
       segments that touch neither, with "old rank plus one less the removed ranks
       below", wrap the rank field and the SACK blocks come out wrong.
     - serious
     - One is added only when the request places an entry, so a request that places
       nothing compacts the ranks without shifting them.
     - ``tests/cases/engine/rank_without_placement.case`` (in-order segments, a hole
       fill that only takes entries off and a dropped segment, each followed by an
       out-of-order segment, both variants)
     - passes
   * - R12
     - A mover fills its record crossing at 90 M words/s and the intake starts a
       record only when it is whole, so back-to-back full-size records need about 386
       words a mover, which the plan's memory table did not hold.
     - moderate
     - The plan lists the 512-word record crossings and the EBR totals.
     - the intake's unit testbench case with records back to back at one word a
       cycle from both movers
     - see the test record
   * - R13
     - The latency table charged 20 engine cycles, while the first build issued its
       ACK request at cycle 21 (storage) and 24 (WAN), so the totals were wrong for
       both variants.
     - serious
     - The table has a row per variant, and the 2,000 ns bound on the measured figure
       is the limit that verification checks.
     - the one- and two-ACK latency scenarios, with and without an event in the slot
       in progress, both variants
     - see the test record
   * - R14
     - Four ports of minimum-size segments and a busy event queue. Round robin over
       five sources makes a round 60 cycles, so a port request waits 59 cycles, and a
       lone WAN ACK takes 2,012 ns.
     - serious
     - An event is granted only in a slot for which no port request waits, and the
       ports are served round robin among themselves.
     - a minimum-size scenario on the four ports of a group with a steady event load,
       whose arbiter wait histogram reaches the worst case
     - see the test record
   * - R15
     - WAN, entries at indices 0 to 4. A segment bridges entries 1 and 3, the merged
       entry takes index 1 and index 3 is free. A resolve that knows only the count
       and the removed mask writes the next insert at index 4, over a live entry.
     - serious
     - The compare pass collects a mask of the valid entries by index, and the
       resolve takes the lowest index that is free or removed.
     - ``tests/cases/engine/bridge_then_insert.case``, both variants
     - passes
   * - D1
     - Departure. The arbiter registers its choice a cycle before the grant, so a
       summary that first shows in a grant cycle waits for the next slot. The worst
       wait is 12 + 36 = 48 cycles, not 47.
     - documents
     - Kept, because a choice in the grant cycle puts the port queues on the grant
       path. The latency table uses 48, and the totals stay below 2,000 ns (1,834 and
       1,889 ns for one ACK, 1,914 and 1,969 ns for the second).
     - by reading, and the arbiter's scratch testbench measured 48
     - documented
   * - D2
     - Departure. The storage variant writes its row in cycle 17 and its context in
       cycle 18, before the next request reads in cycle 19, so it needs no write-back
       row store and no forwarding. Its ACK request leaves in cycle 19 and the WAN
       variant's in cycle 24.
     - documents
     - The specification's slot table gives both schedules. group_engine derives
       from its own cycle constants whether forwarding is needed and stops
       elaboration if a result could land after the request after next reads.
     - the engine cases of both variants, back_to_back_same_conn and
       row_merge_back_to_back among them
     - passes

Review of the lookup and ACK request path
-----------------------------------------

The architecture read a whole 432-bit storage bucket in one cycle and gave 20
eng_clk cycles from grant to ACK request. Commits 6aba851 to 02a1512 read the
storage buckets over two cycles with four comparators as in WAN (21 cycles to
the ACK request), keep the stash tuples in distributed RAM compared two entries a
cycle, send each ACK request to the ports as two 256-bit words, and hold each
group's debug read result beside its engine. The change was reviewed against the
requirements and the architecture by working, cycle by cycle in both variants,
an install into the stash followed by segments, a remove and reinstall of a stash
entry with credits, an install and a remove in consecutive slots, tuple reads
against slot and stash writes, the first requests after an eng_clk reset and the
hash row clearing, ACK requests in consecutive slots and during a crossing reset,
and a debug read while the other group reports, and by recomputing the ACK
latency, EBR and distributed RAM budgets. No case gave wrong data, a lost update
or a stall. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - L1
     - The ACK scheduler section placed conn in bits 251:241 of the head word. The
       request is 514 bits, so the head fields take bits 243:0 and conn 254:244, as
       the scheduler reads them.
     - documents
     - Specification corrected.
     - by reading only
   * - L2
     - The figures with an install or remove ahead still used 20 cycles. With 21 the
       storage single ACK takes 1,989 ns and the second of two 2,069 ns.
     - latency, documents
     - Specification and known issues corrected. The miss itself was listed before.
     - by arithmetic
   * - L3
     - The latency totals were rounded row by row. With exact sums and the ACK
       request in cycle 19, the eng_clk rows are 70 cycles (778 ns), so the storage T
       is 1,834 ns and the second ACK 1,914 ns. The fourth untagged ACK of a run lands
       at 1,978 ns and the fifth at 2,026 ns. With the receive latency measured at the
       top level (85 to 96 ns against 65 ns) the fourth lands at 1,998 to 2,009 ns.
     - latency, documents
     - The latency table now gives exact totals, and the run table gives the fifth
       untagged storage ACK as the first that fails. The top-level latency checks use
       1,834 and 1,914 ns. A limit of the wire, listed.
     - latency_one, latency_two; the figures by arithmetic
   * - L4
     - No engine case looked up stash entries 5 and 6. With their match forced low in
       a copy of the RTL, every committed case passed in both variants.
     - test gap
     - stash_overflow now sends a segment to every stash entry. With the same fault it
       fails the compare in the storage variant.
     - ``tests/cases/engine/stash_overflow.case``, passes
   * - L5
     - The storage variant does not need the idle slot after an install or remove,
       since its slot write lands in cycle 13 and the next lookup reads from 14. With
       the hold kept for WAN only, the storage engine cases passed, and a case with a
       hitting segment in the slot right after an install passed too.
     - latency
     - Not adopted yet; the idle slot costs one slot of ACK latency (L2).
     - known issues
   * - L6
     - The latency table's first two rows (4 rx and 3 eng cycles, 65 ns) leave out
       the two edges after the frame end before the commit and the crossing's phase.
       A port bench measured 85 to 96 ns from the last FCS nibble to the summary,
       and with it the storage third tagged ACK of latency_three reached 2,016 ns
       against 1,994 ns by the table.
     - latency, documents
     - The table now uses the measured 96 ns. Storage T is 1,864 ns and the second
       ACK 1,944 ns, WAN 1,920 and 2,000 ns, with no margin left for the WAN second
       ACK. The run table moves the first failing tagged ACK to the third in both
       variants, a limit of the wire, listed.
     - latency_one, latency_two, latency_three with the third ACK marked as the
       wire limit in both variants

Review of the summary handshake, eng_clk reset copies and record intake choice
-------------------------------------------------------------------------------

Commit 44047a2 registers the arbiter's summary_ready, so a port takes its summary in
the cycle after the grant while the engine captures it in the grant cycle. Commit
a19845f gives each eng_clk unit its own copy of eng_rst, set asynchronously with the
synchronizer and cleared on the first edge after it falls, and moves keep onto the
process of every reset copy. Commit 7dcbfbf makes the record intake choose a source
only while its present header count is 2 as well as its registered waiting flag. The
three changes were reviewed by working these cases cycle by cycle:

* a grant, its take and the next grant of the same port in both variants, with the
  next summary offered early (read ahead) and late (five words fetched), and the walk,
  sweep and install hold slots;
* an eng_clk reset that reaches the engine or the port in the grant cycle, in the take
  cycle and at the release, and every check in the engine and top-level testbenches
  that reads summary_ready or the trace;
* each eng_clk interface between two units with their own copies (summaries, ACK
  requests and ack_full, verdicts, events, credits, releases, debug results, SDRAM
  writes and drains, records and host control frames), the crossings that use eng_rst
  (crossing_reset, control_queue, the SDRAM unit beside eng_queue_rst, the host link
  clear and the intake close), and a write of the eng_clk bit of the reset register;
* a header-only record chosen while the framer holds the output, the cycles after its
  second header word leaves, a new header of the same source back to back, an undo and
  a link state reset.

No case gave a summary lost, taken twice or taken in reset, or a header chosen twice
or starved. ``make test-link-frames`` and ``make -C tb/engine VARIANT=storage test``
(and wan) were run on commit 7dcbfbf for this review and pass (14 storage and 15 WAN
engine cases), but their logs are not kept in runs/. The top-level scenarios and a
full-size placement were not run. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - H1
     - None found. A port granted in cycle T shows its summary until the take at
       T+1, goes idle at T+2 and fetches its next summary, which is offered at T+8 at
       the earliest, while the next slot starts at T+12, so the round robin never sees
       one summary twice. An eng_clk reset seen in T+1 by either side stops the take
       (summary_ready is gated by the engine's copy, take by the port's), the engine
       drops the request it captured, and the summary is offered again after the
       reset. Both testbenches count a take on valid and ready, and the engine traces
       a segment only at the end of its update, so no check assumes the take in the
       grant cycle.
     - none
     - None needed. The reset in T+1 now leaves the summary untaken, which narrows
       the listed case of a summary taken and not verdicted.
     - engine cases in both variants, run and passing
   * - H2
     - None found at the release. Every copy clears on the same edge, and nextpnr
       times the path from the synchronizer to each copy's LSR as a register input.
       The queue resets of the mover and the SDRAM unit, which come from base_rst, now
       release a cycle ahead of the unit copies, the same state as an eng_clk reset
       alone, and the overlap that the host link needs for its clear only grows. A
       reset register write with the eng_clk bit still resets the register bus and so
       ends its own pulse, with eng_rst high for about four cycles and the copies for
       one more. The same construct in a scratch module keeps 15 separate copy flops
       after ``synth_ecp5 -nowidelut``.
     - none
     - None needed.
     - by reading, and the scratch synthesis
   * - H3
     - The copies assert through their asynchronous set, so the edge at which each
       unit takes its reset is not timed, and two units can take it on different
       edges. For a reset register write at edge k the path runs from the register
       bus through the synchronizer's set and the copy's set to the unit, each hop
       timed only as if launched by a clock. Say the mover's copy arrives before
       k+1 and the host link's after it, while the mover offers the last word of a
       record. At k+1 the link stores the word and closes the record, but the mover
       is in reset and does not commit the verdict. After the release the mover
       restarts at that verdict and the host receives the record twice. The single
       eng_rst net had the same race, and the copies add one asynchronous stage to
       it.
     - low, not introduced by the change
     - Proposed: set the unit copies on the eng_clk edge (a clocked copy of eng_rst
       without asynchronous set), so every unit takes its reset on one timed edge,
       and let the testbench reset rules read the copies. While PLL_ENG is unlocked
       with its output stopped the units then stay frozen instead of reset until the
       clock returns. Otherwise list the race as a known issue.
     - The release: the reset edge check of the top-level testbench, in every
       scenario of both variants, run and passing, and seen to fail on a copy
       with one stage fewer. The assertion: none, since a zero-delay simulation
       takes every copy on one edge.
   * - H4
     - The clock and reset plan says that every unit of a domain leaves reset
       in the same cycle. Inside the host link, host_rst_intake and the other copies
       of host_rst are clocked from the link's copy and release one host_clk cycle
       after the SDRAM unit's host side. The drain record port is refused while
       either copy is set, so no transfer is lost.
     - documents
     - The sentence should hold for eng_clk and tx_clk only, or name the host link's
       second stage.
     - by reading only
   * - H5
     - None found. A choice in cycle X changes its tracker entry at the end of X+2,
       the match follows in X+4, the held eligibility in X+5 and the registered
       waiting flags in X+6, the first cycle the five quiet cycles allow, so the
       quiet rule holds unchanged. After a chosen header leaves, the present count
       masks the stale flag, and a new header of the same source is complete two
       cycles later at the earliest, when its age keeps the flag low until it has
       settled. The added term is false only while a source holds no complete
       header, so the round robin order and the undo hold are unchanged.
     - none
     - None needed. The waiting flag was no longer a flop; dd012f4 made it one
       again, falling in the edge that empties the stage on the header's last
       word or a link reset, which gives the same choice in every cycle (argued
       from the count's next value, not reviewed again).
     - ``make test-link-frames`` with ``+held_headers``, run and passing on both
       forms

Test plan
=========

Every test checks the design against the bit-exact Python reference model. The
testbenches record the order in which each engine accepted segments and events (its
trace), the model replays that order, and every ACK frame, host record and SDRAM write
must match byte for byte. Directed tests are case files in ``tests/cases/``, run by one
of two testbenches:

* the engine testbench, which drives a group engine's summary and event inputs and
  checks its verdicts, ACK requests, read results and final RAM contents (cases in
  ``tests/cases/engine/``),
* the top-level testbench, which drives the pins through our own PHY, SDRAM, host ASIC
  and QSPI models, with drifting clocks, stalls and resets (cases in
  ``tests/cases/top/``).

Two Murphi models in ``model/`` are run by ``make model`` outside CI, and the
full-size runs by the release targets. A test is landed when it is in the repository
and its runner executes it, and open otherwise. Where a counterexample of a model
becomes a case, the case is added to the table under the finding it belongs to.

Directed tests
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - Test
     - Drives
     - Checks
     - Covers
     - Status
   * - ``tests/cases/engine/in_order.case``
     - in-order runs on two connections, pure ACKs, a window shift, ack_full set and
       cleared
     - verdicts, ACK requests, ack_owed and the sweep's ACKs
     - ACK policy
     - open
   * - ``tests/cases/engine/acceptance_edges.case``
     - every row of the acceptance table at zero and open window, segments cut at the
       right edge, sequence numbers across 2^32
     - verdict, kept range and duplicate ACKs
     - segment rules 4, 5
     - open
   * - ``tests/cases/engine/out_of_order_merge.case``
     - out-of-order segments that insert, touch, overlap, join two entries and land
       inside an entry, then the hole fill
     - list order, ranks, SACK block order, drain_length
     - interval unit
     - open
   * - ``tests/cases/engine/evict_full_list.case``
     - a full list with new ranges nearer and farther than the farthest entry, and a
       range beyond the ring reach
     - eviction or drop, urgent ACKs, list unchanged on a drop
     - interval unit
     - open
   * - ``tests/cases/engine/back_to_back_same_conn.case``
     - segments of one connection in consecutive slots, with single- and double-bit
       errors planted in the context and the list
     - forwarding without a stall, correction and rewrite, EXC_ECC then EVC_FAILED
     - forwarding, SECDED
     - open
   * - ``tests/cases/engine/fin_with_payload.case``
     - FIN on an out-of-order segment, the hole fill, the FIN repeated with its payload
       already received or cut at the front, then alone, and a FIN at a zero window
     - payload placed as without FIN, FIN ignored unless whole and in order at RCV.NXT,
       accepted once with an urgent ACK
     - S4
     - open
   * - ``tests/cases/engine/snd_nxt_from_credit.case``
     - credits that move SND.NXT forward, repeat an old edge and ask for a window update
     - ACK seq equals the credited SND.NXT, edge never moves left, window update
       addressed from the neighbor table
     - S3
     - open
   * - ``tests/cases/engine/install_remove_in_pipeline.case``
     - install and remove of a tuple whose segments sit in the slots before and after,
       install on a removing index, a full stash
     - trace order decides each segment's outcome, EVC_BUSY and EVC_STASH_FULL
     - S5, events
     - open
   * - ``tests/cases/engine/read_during_update.case``
     - EV_READ between two segments of one connection in consecutive slots
     - the read returns the state after the first segment and before the second
     - events
     - open
   * - ``tests/cases/top/smoke.case``
     - short traffic on all ports with stalls, FCS and checksum errors, a reset and
       drifting clocks
     - records, ACK frames and SDRAM writes against the model, no unknown control output
     - CI
     - open
   * - ``tests/cases/top/exceptions.case``
     - one frame of each class and exception reason
     - the host receives what the specification's table lists, counters
     - frame acceptance
     - open
   * - ``tests/cases/top/drain_behind_held_write.case``
     - the SDRAM model holds the write queue full while the hole fills and the drain is
       queued
     - the drain starts after the write of its bytes, drained bytes equal the written
       ones, no deadlock
     - R2
     - open
   * - ``tests/cases/top/cross_group_drain_order.case``
     - S2's interleaving, with mover A held and mover B free, and a write of group B
       onto bytes of its own queued drain
     - both drains and both writes complete, bytes and order against the model
     - S2
     - open
   * - ``tests/cases/top/delivered_after_drain.case``
     - a 9,000-byte drain with in-order segments arriving during it, then silence
     - REC_DELIVERED reaches the end of the direct data when the drain ends
     - S1
     - open
   * - ``tests/cases/top/peer_ack_in_peer_record.case``
     - pure ACKs and data segments carrying new acknowledgment numbers and windows
     - REC_PEER and REC_DATA carry the peer's values
     - S3
     - open
   * - ``tests/cases/top/remove_reinstall_during_retrain.case``
     - a retrain with a connection's payload in a port FIFO and a drain queued, then
       remove and install on the same index
     - install refused until EVC_REMOVED, no old payload under the new connection
     - S5
     - open
   * - ``tests/cases/top/ack_latency_one_urgent.case``
     - an out-of-order minimum-size segment behind a maximal frame on the wire, four
       ports and the event queue busy
     - last RXD byte to first TXD preamble byte at most 1,844 ns
     - R4
     - open
   * - ``tests/cases/top/ack_latency_two_urgent.case``
     - two such segments of different connections 672 ns apart on one port, then the
       same with an install served just ahead
     - first ACK carries one block, second ACK within 1,924 ns, and 2,058 ns with the
       install (a known miss)
     - R4
     - open
   * - ``tests/cases/top/ack_scheduler_displacement.case``
     - more connections than scheduler entries on one port, urgent and non-urgent
     - displacement order, ack_full, ack_owed set and served by the sweep
     - ACK policy
     - open
   * - ``tests/cases/top/credit_lost_on_return_lanes.case``
     - a zero-window connection whose only credit is corrupted or lost on the return
       lanes
     - retrain, the host's replay, the engine's window opens
     - R5
     - open
   * - ``tests/cases/top/sack_across_retrain.case``
     - a forced retrain at 80% link load with out-of-order segments arriving
     - SACK latency unchanged while the movers stall, frames refused only at the MAC
     - R8
     - open
   * - ``tests/cases/top/link_faults.case``
     - CRC errors, a sequence gap, a missing acknowledgment, loss of the return lanes
     - retrain, resend from the oldest unacknowledged frame, no lost or repeated record
     - host link
     - open
   * - ``tests/cases/top/reset_rx.case``, ``tests/cases/top/reset_tx.case``,
       ``tests/cases/top/reset_sdram.case``, ``tests/cases/top/reset_eng.case``,
       ``tests/cases/top/reset_host.case``, ``tests/cases/top/reset_host_l.case``
     - a reset of that domain alone in mid-traffic, and an access in the first cycle
       after it ends
     - the outcome the specification gives for the domain, no lost, repeated or
       reordered byte
     - R6
     - open
   * - ``tests/cases/top/port_loss.case``
     - RXC stopped in mid-frame and restarted
     - port down after 1 us, committed frames finished, cut frame dropped, other ports
       unaffected
     - port loss
     - open
   * - ``tests/cases/top/control_frames.case``
     - host control frames while urgent and non-urgent ACKs wait
     - order on the wire, padding and FCS
     - transmit
     - open
   * - ``tests/cases/top/register_access.case``
     - every register read and written, a context read during traffic
     - values and side effects of the register map
     - registers
     - open

Models and runs
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - Run
     - Drives
     - Checks
     - Covers
     - Status
   * - ``model/host_link.m``
     - frames, acknowledgments, credits and control frames both ways over lanes that
       lose and corrupt words, retrains
     - order, no loss or repeat, credit equal after quiescence, no deadlock
     - R5
     - open
   * - ``model/engine_pipeline.m``
     - two requests of one connection in consecutive slots, writes and drains of two
       groups in both orders, the delivered pointer
     - forwarded state, drained bytes, pointer order, no deadlock
     - R2, S1, S2
     - open
   * - ``tests/full/full_rate.case``
     - Verilator, both variants, eight ports at line rate, 15% out of order in loss runs
     - SDRAM use, delivered-pointer order, ACK latency histogram
     - R1, R4
     - open
   * - ``tests/full/full_rate_drains.case``
     - as ``tests/full/full_rate.case`` with concurrent drains on several ports
     - no MAC refusal on in-order ports
     - R3
     - open
   * - ``tools/check_pins.py``
     - the committed LPF, and the bad-pin cases in ``tests/cases/pins/``
     - pin, bank voltage, LVDS pair, PCLKT and configuration-pin rules
     - R7
     - open
   * - place and route, four seeds
     - both variants with the committed LPF
     - every clock met, hold too, each RXC on a dedicated clock input
     - R7, timing
     - open
   * - ``make test``
     - unit tests, lint, synthesis and packing of both variants
     - CI passes
     - CI
     - landed
   * - coverage, netlist smoke test, four-state run, planted bugs
     - the top-level testbench on the RTL, on the synthesized netlist and in Icarus, and
       on copies with planted faults
     - 90% line coverage, smoke test passes, no unknown control output after reset, each
       planted fault caught
     - release
     - open

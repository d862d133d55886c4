Design review
=============

The plan was reviewed before design work by working concrete cases through it and
recomputing its budgets. Each fault below was shown with a failing case, and the
architecture was fixed before the units were written. A second pass over the fixed
plan found five more cases, which the specification settles. A covering test is
marked open until it is in the repository and run. Test names are those of the test
plan.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - Eight ports at 949 Mb/s with 15% out of order. After a 14.6 KB hole fills, every
       later in-order segment of that connection went through its ring, so the SDRAM
       needed about 3.9 Gb/s against 2.8 Gb/s usable and the drain never caught up.
     - serious
     - Records carry their sequence number, the host places payload by it, and we
       advance a delivered pointer. In-order payload always goes straight to the host,
       so only out-of-order bytes touch the SDRAM.
     - ``tests/full/full_rate.case`` run, SDRAM use and delivered-pointer order checked
       against the model
     - open
   * - R2
     - A drain of [2,460, 3,920) reached the controller while the ring write of those
       bytes still waited behind 3 KB of other writes, and stale bytes went to the host
       as acknowledged payload.
     - serious
     - A drain is stamped with the count of writes enqueued before it and waits until
       they have executed. A write never passes an earlier drain of the same ring bytes.
     - ``tests/cases/top/drain_behind_held_write.case`` and both orders in
       ``model/engine_pipeline.m``
     - open
   * - R3
     - Two 14.6 KB drains ahead of another connection's writes in one in-order queue
       held every write for 83 us. The 4 KB write queue filled in 35 us and in-order
       ports refused frames.
     - serious
     - Separate write and drain queues, writes pass drains except on the same ring
       bytes, and drains run in bursts of at most 512 bytes.
     - ``tests/full/full_rate_drains.case`` run, no MAC refusal on in-order ports
     - open
   * - R4
     - Out-of-order minimum-size segments of two connections 672 ns apart on one port.
       The second ACK started 2,052 ns after its segment, and an urgent request that met
       a full scheduler table waited for the sweep.
     - serious, partly a wire limit
     - Urgent requests displace non-urgent entries and never wait for the sweep. An ACK
       that starts while another urgent one waits carries one SACK block, which gives
       1,924 ns. Three tagged (or five untagged) such segments in a row cannot meet 2
       us, because a one-block ACK needs more wire time than a minimum-size segment, and
       this stays a known issue.
     - ``tests/cases/top/ack_latency_one_urgent.case``,
       ``tests/cases/top/ack_latency_two_urgent.case``, latency histogram of the
       ``tests/full/full_rate.case`` run
     - open
   * - R5
     - A zero-window connection's only credit was lost on the return lanes. Only the
       forward direction replayed after the retrain, so the engine kept advertising a
       zero window and the host kept waiting for data.
     - serious
     - The return direction has its own sequence numbers, CRC and replay in the host,
       and a credit is an absolute right edge, so a repeat is harmless.
     - ``model/host_link.m`` with return-lane loss and corruption during a credit, and
       ``tests/cases/top/credit_lost_on_return_lanes.case``
     - open
   * - R6
     - sdram_clk reset alone with a SACKed write queued. The queue's gray read pointer
       jumped to zero while eng_clk kept writing, and a host_clk reset cleared the
       replay buffer and sequence numbers.
     - serious
     - Crossing queues reset only as pairs behind a sequencer, entries retire on
       completion, state holding acknowledged bytes survives any single-domain reset, a
       host_clk reset is a retrain and an eng_clk reset fails and reports every
       connection.
     - ``tests/cases/top/reset_rx.case``, ``tests/cases/top/reset_tx.case``,
       ``tests/cases/top/reset_sdram.case``, ``tests/cases/top/reset_eng.case``,
       ``tests/cases/top/reset_host.case``, ``tests/cases/top/reset_host_l.case``, each
       in mid-traffic with an access in the first cycle after the reset
     - open
   * - R7
     - Ports 2, 3 and 4 were placed in bank 1, which has only two PCLKT inputs (D13,
       E13). C13 and C14 are GR_PCLK pins, too slow for RGMII capture.
     - serious
     - Ports 1 and 2 in bank 0, 3 and 4 in bank 1, 5 in bank 2, 6 and 7 in bank 3 and 0
       in bank 7, each RXC on a PCLKT input.
     - ``tools/check_pins.py`` on the committed LPF and on
       ``tests/cases/pins/bad_rxc_gr_pclk.lpf``, and the nextpnr placement of every RXC
       on a dedicated clock input
     - open
   * - R8
     - A retrain at 80% link load filled the 424 free replay words in 3.5 us. Both
       movers stalled and the engines stalled with them, so SACKs of later out-of-order
       segments were more than 1.5 us late.
     - serious
     - Header processing is decoupled from payload movement. The verdict queue holds an
       entry for every frame the port FIFOs can hold, so engines and ACKs keep running
       and new frames are refused at the MAC.
     - ``tests/cases/top/sack_across_retrain.case``
     - open

Cases on the fixed plan
-----------------------

Each case below held for the plan as written, and the rule that settles it is in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - S1
     - RCV.NXT 1,000, ring holds 2,000 to 9,999. The hole fills and a drain starts.
       Segment 10,000 to 10,999 goes straight to the host during the drain, and the
       delivered pointer stopped at 10,000 when the drain ended, so the host's consumer
       could not read the last 1,000 bytes.
     - serious
     - The host link tracks each connection with unfinished drains. When its last drain
       ends, REC_DELIVERED moves the pointer to the later of the drain end and the end
       of the data sent directly meanwhile (11,000 here).
     - ``tests/cases/top/delivered_after_drain.case``
     - open
   * - S2
     - Both groups share the SDRAM queues. Drain D1 of group A waits for write W1, still
       at mover A. D2 of group B queues behind D1, and group B's write W2 onto D2's
       bytes enters the write queue ahead of W1. Every queue waited on another for good.
     - serious
     - The mover queues a drain only after the filling record and after every earlier
       ring write of its group has entered the write queue. The stamp counts all writes
       enqueued so far, and every entry waits only on older entries.
     - ``tests/cases/top/cross_group_drain_order.case`` and ``model/engine_pipeline.m``
     - open
   * - S3
     - After the host sent a FIN through the control path, the engine still sent ACKs
       with the old SND.NXT, which the peer discarded, and no record told the host that
       its FIN had been acknowledged.
     - serious
     - Credits carry SND.NXT and every ACK uses it. REC_DATA and REC_PEER carry the
       peer's acknowledgment number and window, also for segments without payload.
     - ``tests/cases/engine/snd_nxt_from_credit.case`` and
       ``tests/cases/top/peer_ack_in_peer_record.case``
     - open
   * - S4
     - A FIN segment that arrived ahead of a hole went to the host as an exception,
       ahead of the missing bytes, and its payload came again with the retransmission.
     - serious
     - A FIN segment's payload is handled like any other. The FIN is accepted only when
       its sequence number is RCV.NXT, and is otherwise left unacknowledged.
     - ``tests/cases/engine/fin_with_payload.case``
     - open
   * - S5
     - The host removed connection 7 and reinstalled the index during a retrain. The old
       connection's payload, still in a port FIFO, then reached the host as records of
       the new connection.
     - serious
     - Remove leaves the index in a removing state. The mover emits EVC_REMOVED behind
       the index's last record and drain and then releases it, and an install on a
       removing index is refused with EVC_BUSY.
     - ``tests/cases/top/remove_reinstall_during_retrain.case``
     - open

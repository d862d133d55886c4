Known issues
============

This is the one list of missed targets, failing tests, parts not yet built and
weaknesses found by tests, models or reading. Each entry gives its reason and,
where there is one, the run that showed it. Design rules that cannot be met by
any scheduling (the wire limit on the ACK bound) are listed here too, with the
arithmetic in the specification, section Budgets.

Missed targets
--------------

* **The WAN variant does not fit the device.** Run ``pnr-wan-f27e466`` (runs/
  full_size_f27e466.md) needs 97,873 LUT4 sites of 83,640 (117%): 74,601 logic,
  13,348 carry and 6,616 RAM LUTs. nextpnr cannot legalise it. Each WAN group
  engine takes about 23,700 LUT sites against 11,200 for a storage engine,
  mostly in the sixteen SECDED decoders and encoders of the interval list and in
  the list compaction shifter (runs/engine_ooc.md). The planned fix is to update
  the list over several cycles of the 12-cycle slot with one shared decoder,
  comparator and shifter, which the slot allows. This is the first attempt.
* **The storage variant is 39% above the LUT estimate.** 72,761 LUT4 sites
  (86% of the device) against the estimate of 52,500. By unit, from the same
  netlist: ports 30,400 (estimate 26,400 for MACs, parsers and ACK builders),
  engines 22,400 (20,600), host link and register bus 9,600 (2,500), mover and
  SDRAM unit 6,900 (3,000). The ports carry the eight-entry ACK scheduler in
  distributed RAM (about 1,200 LUT sites a port). The host link's framer,
  replay control and return link layer are far above their estimate and have
  not been reduced.
* **Clocks of the whole design are not met.** The only completed full route,
  run ``pnr-trial-storage`` (runs/pnr_trial_storage.md, an uncommitted tree),
  met every receive clock but reached tx_clk 105.5 of 125 MHz, sdram_clk 114.3
  of 125, host_clk 112.9 of 150 and eng_clk 61.6 of 90 MHz. The reset fan-out
  behind the tx_clk and host_clk misses was fixed afterwards.
* **Units that miss their out-of-context target.** The WAN group engine meets
  120 MHz on one routed seed of two (111.3 and 127.2 MHz); the storage engine
  met it on its one routed seed (runs/engine_ooc.md). The host
  link's host_clk domain reaches 175.8 to 182.8 MHz against 200, limited by the
  write-side full check of the shared gray FIFO (runs/link_ooc.md); it clears
  the 150 MHz clock itself.
* **No floorplan regions are set.** The shell is not yet fixed in place, so the
  two variants do not share one placement of the shell.
* **Receive latency is above the latency table.** The port takes 85 to 96 ns
  from the last FCS nibble to the header summary against 65 ns in the table
  (runs/port_ooc.md), which takes most of the margin of the two-ACK case.
* **The 2 us ACK bound fails for a run of three or more out-of-order
  minimum-size segments of different connections on one port.** This is a
  limit of the wire (specification, section Budgets). An install or remove
  served just ahead of an out-of-order segment also delays its ACK by one slot,
  2,058 ns for the second of two ACKs in the storage variant and 2,011 ns for a
  single ACK in the WAN variant.

Failing tests
-------------

The top-level testbench lists these in tests/known_misses.txt, where CI reads
them. The results are those of the CI run of commit 34ea38c
(runs/tests_34ea38c.md).

* latency_three does not show the expected wire-limit miss: the third ACK left
  875 ns (storage) after its segment. Why the scenario's run does not reach the
  arithmetic's worst case has not been found. It is reported as a known miss
  that did not occur, not as a pass.

Parts not built or not run
--------------------------

* Full-rate Verilator runs for R1, R3 and the R4 latency histogram.
* Line coverage of the testbench (target 90%), the smoke test on the
  synthesized netlist, and the four-state Icarus run of the whole top level.
* A check that every clock crossing is bounded in the routed delays. nextpnr
  prints the crossing delays (runs/pnr_trial_storage.md shows all of them
  under 3.2 ns) but does not time them, and no script compares them with a
  bound yet.
* Timing budgets of the external interfaces exist for the SDRAM (clock plan)
  only. RGMII and the host link lanes have none yet.
* Four-seed runs of both variants, the bitstream of a routed design, and hold
  figures of a committed state.
* RFC 7323 timestamp checks, planned after the release.
* The MDIO management interface is left idle, since the PHYs are strapped.

Weaknesses
----------

* A non-urgent ACK displaced from a full scheduler table is lost without
  setting ack_owed, so RFC 9293's 500 ms bound is not guaranteed for it.
* A tx_clk reset drops the request held in the crossing register.
* A removal completes when the group's drains are committed, without waiting
  for ACK requests of the index still in the port schedulers.
* The mover raises verdict_almost_full at 480 of 512 entries, where the
  specification derives 192, so events queued while the mover stalls can leave
  too little room for the verdicts of frames already stored.
* The engine's forwarding keeps one write-back register for every update in
  flight, which is enough only because the slot schedule is fixed. No
  assertion or proof covers that rule yet; the engine cases for back-to-back
  segments and reads during an update pass.
* The walk after an eng_clk reset runs through the engine's own pipeline, one
  index a slot in two passes, so it takes 546 us in the storage variant and
  137 us in the WAN variant. Frames that arrive meanwhile fill the port FIFOs
  and are then refused at the MAC. Scenario reset_eng allows these refusals.
* If an eng_clk reset catches a summary that the engine has taken but not
  verdicted, the mover is one frame off in that port's store.
* A FIN on a segment whose payload was partly received before is ignored, so
  the close waits one retransmission timeout.
* The hash tables have no check bits. A flipped tuple bit makes a segment
  miss, and a flipped index bit can send a segment's state and payload to
  another connection.
* A removal holds the verdicts of its group behind it until its drains are
  committed, which delays the records of the group's other connections.
* The engine sends SACK blocks without checking that the peer permitted them,
  and without TCP timestamps. The host installs only connections that fit
  (interface document, requirements on the host ASIC). With timestamps the
  option space leaves room for three SACK blocks, not four.
* The acknowledgment number and window of segments that end in the ring or are
  dropped reach the host only through a later record.
* An sdram_clk reset held longer than 64 ms loses the rings without a report.
* Verilator -Wall reports about 100 warnings over the whole design (counted by
  class in build/<variant>/lint.txt by ``make lint``); errors fail the lint.
* The first planted-fault row (a moved constraint) was applied once by hand to
  see that the pin check catches it before the table was committed.

Known issues
============

This is the one list of missed targets, failing tests, parts not yet built and
weaknesses found by tests, models or reading. Each entry gives its reason and,
where there is one, the run that showed it. Design rules that cannot be met by
any scheduling (the wire limit on the ACK bound) are listed here too, with the
arithmetic in the specification, section Budgets.

Missed targets
--------------

* **The WAN variant does not fit the device.** At commit c7dd53e it needs
  90,317 LUT4 sites of 83,640 (107%) after packing (runs/full_size_c7dd53e.md),
  and nextpnr cannot place it. Each WAN group engine takes about 20,900 LUT
  sites against 11,000 for a storage engine. The sixteen SECDED decoders, the
  forwarding choice and the encoders of the interval list take about 6,300 of
  them, the SACK selector, rank counting and per-entry comparators most of the
  rest (runs/engine_ooc.md). The first attempt, entries kept at their index so
  that the compaction shifter goes, cut the variant from 97,873 sites (117%,
  f27e466) to 90,317. The second, four SECDED decoders and encoders shared
  by the sixteen entries over four cycles, with the lookup reading two ways a
  cycle, shared way comparators and the neighbor table in block RAM, cut one
  WAN engine alone from 19,605 to 16,520 LUT sites in the synthesis count
  (runs/engine_ecc_share.md). The whole variant has not been built since.
  Taking 2 x 3,085 sites off the 90,496 packed at dddd136 leaves about 84,300,
  still the whole device. The next attempts planned are entries held as
  offsets from rcv_nxt (39 instead of 58 data bits an entry, which narrows
  every decoder, encoder and multiplexer), and an interval datapath of eight
  lanes used twice in the slot.
* **The storage variant does not route.** At c7dd53e it needs 70,146 LUT4 sites
  (83%, against the estimate of 52,500) and 174 EBRs. Three attempts have not
  produced a routed placement: router1 on f27e466 still had 150,000 overused
  wires after two hours (runs/full_size_f27e466.md), router2 came down to
  87,700 on 2637863 and to 66,900 on c7dd53e and then diverged both times
  (runs/full_size_c7dd53e.md), and floorplan regions made the static placer's
  spreading stall (runs/floorplan_trial.md). The placements that finished were
  estimated far below every target, eng_clk at 37.0 MHz and host_clk at
  59.4 MHz on c7dd53e. The limit is the fill: packing adds route-through LUTs,
  and the static placer and router2 both stall with 87% to 90% of the slices'
  LUTs in use. By unit: ports 31,200 (estimate 26,400 for
  MACs, parsers and ACK builders), engines 21,800 (20,600), host link 6,700 and
  register bus 600 (2,500 together), movers and SDRAM unit 5,900 (3,000). The
  ports carry the eight-entry ACK scheduler, whose request table alone is
  about 500 LUT sites of distributed RAM a port.
* **Line rate on all eight ports is not reached in every run.** Each mover's
  record path carried 90 M words/s against 120.3 M needed, so every port
  refused frames from 49 us into line-rate traffic (runs/line_rate.md). With
  the block-RAM record crossings, full_rate_drains passes at line rate in the
  storage and WAN variants, and full_rate still refuses one frame on port 7
  in the storage variant (at 3.29 ms) and two in the WAN variant, while up to
  eight ports drain at once and the intake runs at 129 M words/s. Each record
  pays the intake's gap after a choice, its preparing cycle and its header
  words, which takes the rest of the link's margin at that peak.
* **Clocks of the whole design are not met.** The only completed full route,
  run ``pnr-trial-storage`` (runs/pnr_trial_storage.md, an uncommitted tree of
  about 56,000 LUT sites), met every receive clock but reached tx_clk 105.5 of
  125 MHz, sdram_clk 114.3 of 125, host_clk 112.9 of 150 and eng_clk 61.6 of
  90 MHz.
* **Units that miss their out-of-context target.** The WAN group engine met
  120 MHz on one routed seed of two at 72a8e5c (133.0 and 109.1 MHz) and meets
  it on both seeds with the shared SECDED decoders (128.4 and 132.5 MHz,
  runs/engine_ecc_share.md). The storage engine met it on its one routed seed
  at aa932c9 (128.6 MHz, runs/engine_ooc.md) and was not placed again. The host
  link's host_clk domain reaches 174.9 to 185.3 MHz against 200, limited by the
  write-side full check of the shared gray FIFO and the intake's free-entry
  search (runs/shell_luts.md); it clears the 150 MHz clock itself.
* **The shell is not fixed in place.** flow/floorplan.py sets regions for the
  shell (doc/floorplan.rst), but with them the static placer did not finish
  legalisation on the storage netlist, so ``flow/pnr.sh`` leaves them off and
  the two variants do not share one placement of the shell.
* **Receive latency is above the latency table.** The port takes 85 to 96 ns
  from the last FCS nibble to the header summary against 65 ns in the table
  (runs/port_ooc.md), which takes most of the margin of the two-ACK case. In
  the WAN variant, whose ACK request leaves one cycle later since the
  interval list is read over four cycles, the second of two ACKs then comes
  to 2,000 ns and keeps no margin.
* **The 2 us ACK bound fails for a run of three or more out-of-order
  minimum-size segments of different connections on one port.** This is a
  limit of the wire (specification, section Budgets). An install or remove
  served just ahead of an out-of-order segment also delays its ACK by one slot,
  2,058 ns for the second of two ACKs in the storage variant and 2,022 ns for a
  single ACK in the WAN variant.

Failing tests
-------------

tests/known_misses.txt lists the failing scenarios, and the testbench reports
them as known misses and fails if one of them passes.

* full_rate (``make full-rate``, outside CI) refuses one frame at line rate in
  the storage variant and two in the WAN variant (see Missed targets).
* latency_three does not show the expected wire-limit miss: the third ACK left
  875 ns (storage) after its segment. Why the scenario's run does not reach the
  arithmetic's worst case has not been found. It is reported as a known miss
  that did not occur, not as a pass.

Parts not built or not run
--------------------------

* The smoke test on the synthesized netlist has not run. ``make netlist-smoke``
  synthesizes the storage variant with the trace nets exposed as ports and
  builds the testbench on the netlist, but Verilator's C++ build of the flat
  netlist would take more than 2.5 hours on four cores and was stopped
  (runs/netlist_smoke.md). Its PDPW16KD and TRELLIS_IO models have not been
  run on their own.
* The four-state Icarus run of the whole top level.
* Line coverage (``make coverage``, runs/coverage_storage.md) reaches 94.7% in
  both variants, but Verilator counts procedural lines only: 329 of the 357
  continuous assignments in rtl/ are not measured, no toggle or expression
  coverage was run, and instances of one module are merged. The host link's
  lane training sweep (50%) and the lookup stash (83.5%) are the least covered.
* The crossing-bound check (tools/crossing_check.py, run by flow/pnr.sh) has
  been run only on the report of the trial route, since no committed state has
  finished routing. It reads the one path that nextpnr reports for each pair of
  clocks and takes it to be the longest of that pair, which was not checked
  against a full path listing.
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
* The reset walk relies on a flip-flop that takes its value from
  configuration (state_kept) and on the state RAMs holding zeros after
  configuration. A reset with ext_reset after configuration walks the RAMs as
  they stand and reports every connection that was installed.
* The full-rate stimulus never resends a refused or lost segment, each
  connection has at most one hole, and the traffic is full-size segments only.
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

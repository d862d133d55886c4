Known issues
============

This is the one list of missed targets, failing tests, parts not yet built and
weaknesses found by tests, models or reading. Each entry gives its reason and,
where there is one, the run that showed it. Design rules that cannot be met by
any scheduling (the wire limit on the ACK bound) are listed here too, with the
arithmetic in the specification, section Budgets.

Missed targets
--------------

* **The WAN variant has not finished routing.** With the four-lane interval
  datapath it packs and the static placer legalises all four seeds in about
  16 minutes, which no netlist before 9660739 did. Router1 then works on about
  301,000 arcs a seed and has not finished on any seed in the time of a
  session: on 7beda86 the best seed still had 60,350 arcs left after 252
  minutes, clearing about 1,000 in its last 30 (runs/full_size_route_7beda86.md, and
  runs/full_size_route_9660739.md before it). The four seeds of 501907b had
  93,094 to 159,873 arcs left when the three-hour limit stopped them, on a
  machine shared with up to twenty other runs (runs/full_size_route_501907b.md);
  those of 3b8e8ec, 3ed5cca and the release had stopped the same way. router2 on two threads let its
  overuse grow again after six iterations. Before the datapath change four
  attempts missed (logic cut to 88%, timing-driven placement with both
  routers, request tables in block RAM, the heap placer), none of which placed
  the design (runs/wan_route_cfc0bc6.md and the records before it). The heap
  placer on c4a8f17 placed the design but left router1 no faster (105,200
  arcs left after 90 minutes against 98,409 for the static placer on 7beda86,
  runs/wan_route_heap_c4a8f17.md). The router2 congestion reports put the
  largest overuse on the ACK request path from the engines to the ports
  (hand-off registers, ACK words, transmit staging and the WAN ports'
  scheduler table rows), not on the interval unit. A narrower request path
  would add cycles where the WAN ACK bound has no margin left, so it was not
  tried.
* **The WAN variant misses its packed LUT-site budget.** 66,728 TRELLIS_COMB
  (79.8%) on 501907b against 76%, about 3,200 sites over (79.9% on 3b8e8ec, 79.8% on 3ed5cca, 78.9% on 019f11c,
  77.4% on c4a8f17, 76.6% on 7beda86). The hash slot check bits took about 580
  LUT4 in WAN synthesis, the host link's registered stages about 200 and the
  reset mends of 3ed5cca 786 packed sites. Its flip-flops (50,909, 60.9%) are
  inside their 63%, and each group
  engine is inside its own budget (9,769 and 9,753 LUT cells named in the
  engine, 6,055 flip-flops, counted in the placement dump of release seed 1,
  against 10,500 and 6,800). The debug-read result grew by about
  190 packed sites a group with its row memories, one trial to shrink it saved
  nothing, and the intake's summary stores and the port schedulers' removal
  compare added about 1,000 sites since. The architecture's figures for the
  first engines (14,900 and 10,600) are not reproduced by either count of the
  same RTL (runs/control_sets_before.md).
* **The host link misses its out-of-context target.** Its host_clk domain
  reaches 176.7, 168.6, 171.7 and 174.6 MHz on seeds 1 to 4 of 501907b against
  200 (174.5, 169.4, 177.7 and 170.0 on 3b8e8ec, rerun the same day; best
  earlier figure 187.1, runs/link_unit_tb.md). The limits are now the link
  state and consume pointer into the replay buffer's release pointers, the
  intake's drain queue level and the record crossing count
  (runs/full_size_route_501907b.md); the paths mended in 501907b are not among
  them, and one seed moves by more than 20 MHz between netlists that differ by
  a few LUTs. The group engines meet 120 MHz
  out of context on seeds 1 and 2 with the registered owed report (storage
  137.1 and 132.7, WAN 134.9 and 134.2 MHz, runs/engine_ooc_owed.md), and the
  port unit meets every clock on two seeds after the frame-FIFO register
  stage.
* **The SDRAM margin at line rate is thin.** With writes served first from 256
  queued words (specification, SDRAM, Access order) full_rate_drains refuses
  nothing in either variant, but its write queue still reaches 512 words and a
  mover waits 2,422 cycles on it, and no port FIFO level is reported, so the
  margin against a refusal is not known (runs/full_rate_write_priority.md). A
  ready drain burst can now wait up to 871 sdram_clk cycles (7.0 us), which a
  simulation check bounds. The 2.41 Gb/s write share assumes full 256-byte
  entries, and slower drains hold delivered-pointer tracker entries longer,
  while no scenario puts more than eight connections of a group into drains.
* **The shell is not fixed in place.** flow/floorplan.py sets regions for the
  shell that are now the same in both variants (doc/floorplan.rst), but no run
  with them has finished placement, so ``flow/pnr.sh`` leaves them off and the
  two variants do not share one placement of the shell. Three forms have
  missed: boxes grown from each netlist at 85% fill, fixed boxes at 70%, and
  fixed boxes with whole carry and RAM clusters. With regions the placers end
  their analytic phase with about twice the overlap of a run without them,
  the static placer's strict legalisation did not end in 17 to 25 minutes, and
  the heap placer gave up on a carry chain of the SDRAM unit
  (runs/floorplan_c4a8f17.md). The limit is nextpnr's legalisation of cells
  held in regions.
* **The SDRAM is not on the bottom edge.** The board constraints of the
  requirements put the SDRAM at 3.3 V on the bottom edge, and the x32 SDR SDRAM
  needs 57 pins. The bottom edge of the CABGA554 package has 27 pins, 14 in
  bank 4 and 13 in bank 8, and bank 8 carries the configuration flash. The
  constraints therefore place A[12:0] and CKE in bank 4 and the other 43 pins
  (DQ[31:0], DQM, BA, CS, RAS, CAS, WE and the SDRAM clock) in bank 6 on the
  left edge, so the bus spans the die from bank 6 to bank 4 (pin and bank plan,
  SDRAM banks). No pinout of this package can meet the constraint.
* **The 2 us ACK bound fails for a run of three or more out-of-order
  minimum-size segments of different connections on one port.** This is a
  limit of the wire (specification, section Budgets). The latency table now
  takes the receive latency measured in a port bench (96 ns from the last FCS
  nibble to the summary, against the plan's 65 ns), so the third tagged ACK of
  such a run fails in both variants by the table's arithmetic (2,024 ns
  storage, 2,080 ns WAN), and the WAN second ACK of two meets the bound with no
  margin (2,000 ns by the table). latency_three marks the third and fourth
  ACKs as the wire limit in both variants and fails unless one of each set
  exceeds the bound. The receive latency itself was not shortened: offering
  the summary a cycle earlier needs a 57-bit multiplexer and a combinational
  clear at the engine port (runs/port_ooc.md).
* **The worst arbiter wait is 48 cycles, not the architecture's 47.** The
  arbiter registers its choice a cycle before the grant, so a summary that
  first shows in a grant cycle waits for the next slot. arbiter_load reaches
  48 in both variants. The latency table counts 48.
* **A maximal host control frame is longer on the wire than the maximal ACK**
  the latency table assumes (98 bytes plus FCS, 976 ns, against 944 ns).
  latency_three uses a 94-byte control frame to match the table.

Failing tests
-------------

tests/known_misses.txt lists the failing scenarios, and the testbench reports
them as known misses and fails if one of them passes.

None at present. The full-rate scenarios and latency_three passed before
their lines were removed.

Parts not built or not run
--------------------------

* The smoke test on the synthesized netlist passes in both variants on 501907b
  (runs/full_size_route_501907b.md). The simulated netlist has
  testbench clocks in place of the PLLs and the engine trace as extra outputs,
  and its cells are rewritten as the logic of their yosys models. Scenarios that
  read internal nets (hash flips) do not run on it, the netlist run logs no
  displacement reports, and the output bit order of the PDPW16KD model has not
  been compared with the vendor's memory documentation.
* The four-state Icarus run with register accesses and six frames on port 0
  passes in both variants on 501907b with both the yosys and the strict flop
  model, now that the receive reset holds from configuration. The host link is
  not trained and there is no SDRAM model or second reset in the run. The block
  RAM and DDR models take an unknown enable or reset as false, and with the
  yosys flop model alone an undriven PLL lock input is not seen.
* Line coverage (``make coverage``) reaches 95.5% (storage) and 95.7% (WAN) on
  501907b (runs/full_size_route_501907b.md), but Verilator counts procedural lines only: most
  continuous assignments in rtl/ are not measured, no toggle or expression
  coverage was run, and instances of one module are merged. The new
  simulation-only checks ($fatal branches) count as uncovered lines.
* The crossing-bound check (tools/crossing_check.py, run by flow/pnr.sh)
  bounds every sink in another clock's domain by its arrival time in the
  report's net timings. A net carries one clock there, so a crossing through
  logic that also takes inputs of the sink's clock can be listed under that
  clock and not be seen (runs/crossing_nets.md). The one path nextpnr reports
  for a pair is not the longest where the pair crosses through logic.
* The I/O timing budgets (doc/io_timing.rst) rest on assumed figures for
  the I/O cells, the clock insertion, the PLL jitter, the board and the host
  ASIC, since the family data sheet was not read and nextpnr does not time
  pins against clocks. The RGMII receive budget keeps 0.1 ns a side only
  with the assumed clock insertion and DELAYG step, and the left forward
  lanes of the host link keep 0.02 ns.
* A route of the WAN variant (see Missed targets).
* RFC 7323 timestamp checks, planned after the release.
* The MDIO management interface is left idle, since the PHYs are strapped.

Weaknesses
----------

* **The storage layout keeps thin margins.** On 501907b seeds 1, 2 and 3 meet
  every clock and seed 4 misses host_clk at 146.7 MHz of 150
  (runs/full_size_route_501907b.md), so the release rule holds with one seed to
  spare. The committed seed keeps 0.4% at eng_clk (90.4 MHz): an interval RAM
  block of group 1 is placed across the die from its write-data logic, 5.76 ns
  on one net. Seed 2 keeps 0.5% at host_clk (150.8 MHz) and seed 4 misses it,
  both in the host link's return layer, whose registers the placer splits between
  the return lanes at the bottom edge and the rest of the link (3.3 and 3.8 ns on
  the first net). The paths that limited 3b8e8ec (replay stage load, intake offer,
  register bus event staging) and the transmitter CRC are off the worst lists.
  The synthesis mapper deepens any cone up to the depth of its deepest path, so
  the host_clk logic of the host link still has endpoints at six and seven LUT
  levels (the record crossing count, the prefetch FIFO pointer, the return lanes'
  offset search and the intake's drain queue; runs/host_link_paths_501907b.md),
  and which of them is near its limit moves from one netlist to the next. Two
  further changes of the record crossing and prefetch FIFO logic, placed beside
  the run, showed no gain and were not landed.
* The record FIFO testbench waited without a limit for its words, so a FIFO
  that stopped delivering hung the run; it now fails at a time limit
  (runs/host_link_paths_501907b.md). The other host link and register bus
  testbenches were not read for the same weakness.
* The engine serves EV_RELEASE while the verdict queue is almost full, so that
  a removal reached while the queue is nearly full cannot stop the group. The
  engine model shows the stop without the rule (fault_release_held,
  runs/model.md), and the top-level scenario release_almost_full carries the
  directed case in both variants and fails on the design without the rule
  (runs/release_almost_full.md). The scenario runs group 0 only and reaches 206
  queued entries, not the 507 of the bound, and the model leaves out the event
  multiplexer's release register.
* A register event waits behind at most one release or credit, but its bound in
  cycles (specification, Events) holds only with no port summary waiting, no
  reset walk and the verdict queue below its almost-full level. Ports at line
  rate, the walk or a full verdict queue stretch it by a slot each. The unit
  testbench follows the new order cycle by cycle, with verdict_almost_full drawn
  at random and apart from event_ready, and no top-level scenario measures the
  bound.

* The register bus counts on a thin margin between a counter snapshot and its
  first read: the walk writes the snapshot by the 42nd eng_clk cycle, and the
  first word is read from the RAM 45 cycles after the snapshot at the fastest
  SCK of 15 MHz. A simulation check reports a violation. Its walk and snapshot
  flags take their first values from configuration, not from a reset.
* The interval unit relies on the list being as specified (distinct ranks and
  orders from 0, entries that never touch, all within the ring reach). A list
  corrupted beyond what SECDED corrects can now give other ranks, orders or
  SACK blocks than the unit did before ff0286f. The boundary cases written
  while the unit was rewritten are not committed.
* The engine RAMs read without the old-word emulation, on the slot schedule's
  guarantee that no RAM is read and written at one address in one cycle. A
  simulation assertion covers what the tests reach, and the argument must be
  redone when a step moves (runs/engine_ram_collisions.md).
* The ACK scheduler's first row reaches tx_clk as held data behind the crossing
  register's handshake, and two requests in consecutive cycles would lose a
  row. The engine's one request a slot rules that out, and a simulation check
  stops the run if it happens.

* An ACK displaced from a full scheduler table is owed through the group's owed
  register or an owed pass (specification, Owed ACKs), but RFC 9293's 500 ms
  bound holds only while the port's ack_full is low at one of the sweep's
  visits and its transmit side then becomes idle. A port whose table stays full,
  or whose transmit side stays busy with urgent ACKs, for hundreds of
  milliseconds can hold an owed ACK longer, as can a host above the event rate
  of the Budgets. An owed pass sends an ACK for every valid connection of the
  group whose port has room, and an owed step on an index that was removed and
  installed again sends an ACK of the new connection. The model replays owed
  steps from trace_owed. owed_displaced.case checks the index and owed flag of
  every sweep step against the owed register and owed pass rules, and
  ack_displaced displaces requests on port 0 and runs the owed register and an
  owed pass in both variants. At the top level the register's timing is checked
  only for a group's first report, the scenario reaches reports only while an
  event flood holds off the sweep slots, and no check looks at which entry is
  displaced. The netlist run logs no displacement reports.
* The owed register, the removal comparison and the second clear of the
  crossing sequencer are now routed with the whole storage design (eng_clk
  93.9 to 100.1 MHz on the release seeds), but not in WAN, where no route has
  finished. The first half of the old owed path, from an eng_clk reset copy
  through a port's summary and the arbiter's grant-cycle check to sweep_slot,
  still ends at the owed register's enable, and its routed delay was not read.
* The ACK scheduler testbench keeps two listed misses (runs/scheduler_tb.md).
  urgent_waiting is a flop and rises in the cycle after an urgent head word,
  where the testbench reads "an urgent request is arriving" as the head word's
  own cycle. An urgent request that meets a full table two cycles after a
  request that placed a new entry displaces that new entry instead of the
  oldest, because the displacement choice is a cycle older than the table. The
  engine's one request a slot keeps requests twelve cycles apart, so the design
  never meets the second case.
* The request crossing is no longer cleared by a tx_clk reset alone, and its
  tx_clk flops then keep their state through the reset. A tx_clk that glitches,
  rather than stops, while PLL_NET relocks could upset them and lose or repeat
  the request held there. No testbench resets tx_clk with a request held in the
  crossing register at a chosen moment.
* The ports find the index of a removal on the mover's release_conn, which
  shows the verdict being held also outside the release handshake. A change
  of the mover that registers release_conn or shows it later would shorten the
  removal wait without any check failing. The comparison shares the scheduler's
  search comparators through a multiplexer on the search path, whose timing has
  not been routed.
* The engine's forwarding keeps one write-back row store (WAN) and none in
  the storage variant, which is enough only because the slot schedule is
  fixed. group_engine stops elaboration if a result could land after the
  request after next reads, and the engine pipeline model checks the WAN
  schedule with four rows, but the model leaves out SECDED errors, the list
  rules, the stash, the second hash table, the removing state and credits
  (runs/model.md), and it no longer flags a stale row whose entries equal the
  fresh ones.
* The engine testbench times sweep steps from their place in the trace, since
  they have no handshake, and times only the ACK requests that match the model
  (runs/engine_slot_timing.md). The cases install_remove_in_pipeline,
  ecc_last_row_* and rank_without_placement do not mark their consecutive
  slots with ``next``.
* The frame FIFO's word 4 of the newest frame lands an rx_clk edge after the
  frame count is published and is then taken from the tail queue. No
  testbench stops RXC in that edge, and no unit testbench pushes writes into
  an async_fifo with REGISTERED_READY in consecutive cycles.
* The reset walk relies on a flip-flop that takes its value from
  configuration (state_kept) and on the state RAMs holding zeros after
  configuration. A reset with ext_reset after configuration walks the RAMs as
  they stand and reports every connection that was installed.
* The full-rate sender resends by SACK once or twice a run and by timeout only
  in full_rate_timeout; an interval that the engine evicts after SACKing it is
  never resent. It sends untagged whole frames only, and its timeout of 250 us
  is scaled to the runs (runs/full_rate_7beda86.md).
* The engine reset testbench (test plan, Engine resets) sends one request a
  slot around the reset, so the port queues then hold only the one or two
  segments that the reset sends back. It keeps verdict_almost_full, ack_full
  and the displacement reports low, plants no ECC or hash flips and puts no
  reset in the walk or the hash clear. Its window of 26 cycles in which an
  event may go either way rests on the slot table's last RAM write in cycle
  24. It does not check that the walk's records come in index order, and it
  checks ACK requests across the reset only for being one-hot and low in
  reset. The top-level reset scenarios place each eng_clk reset at one phase,
  so only this testbench places a reset in a request's write pass.
* The walk after an eng_clk reset runs through the engine's own pipeline, one
  index a slot in two passes, so it takes 546 us in the storage variant and
  137 us in the WAN variant. Frames that arrive meanwhile fill the port FIFOs
  and are then refused at the MAC. Scenario reset_eng allows these refusals.
* After a link state clear (eng_clk and host_clk reset together) the intake's
  drain tracker is empty, so a REC_DRAIN whose hole fill left before the clear
  would find no match and hold the drain path. This was found by reading the
  RTL, and no scenario combines the two resets.
* A crossing hold started by an eng_clk reset clears the control queue's write
  side about three tx_clk cycles before its read side sees the hold. The
  transmitter starts a control frame only from a registered ready that is
  gated again by the hold, which covers that window by reading of the RTL; no
  testbench places the reset in it.
* In a sweep of reset_eng_reinstall over twelve eng_clk phases, two phases
  failed the testbench rule that no verdict_valid or ack_valid shows while
  eng_clk is in reset: the engine's registered outputs still show in the
  reset's first cycle. The design before the summary reader change fails the
  same way. Each record was built from its own frame in every phase, and the
  port counts a verdict given in that cycle. The CI scenario uses one phase.
* The checks of the reset scenarios are loose in places. A control frame that is
  never sent passes if any tx_clk or eng_clk reset followed its queueing, so a
  frame lost inside the return link would pass too, and only 2 of the 40
  trials of reset_tx_control cut a frame on the design before the control queue
  change. An ACK request given before an eng_clk reset and never sent is a
  note, not a failure. frame_records cannot tell which segments were refused,
  only that their number matches rx_dropped, and needs no refusal before the
  last eng_clk reset. A frame counts as cut by a receive reset if it is on the
  wire from 100 ns before to 1 us after the reset write, which was not
  measured against the internal reset.
* A FIN on a segment kept in the ring is ignored, and the close waits for its
  repetition after the hole is filled. A bare FIN at rcv_nxt after fin_seen is
  accepted again and advances rcv_nxt once more, and payload after an accepted
  FIN is taken as data, as before the FIN rule changed.
* An eng_clk reset that falls between a ring write and its REC_PEER makes the
  mover write the same ring bytes again. The bytes are the same, so the ring is
  unchanged, but no testbench places a reset in that window.
* Only the hash table slots carry check bits. The stash entries (flops and
  distributed RAM) and the tuple read of a credit or sweep are not checked, so
  a flipped stash bit can still send a segment to another connection and a
  flipped table bit can address an owed or window-update ACK wrongly. The
  testbench plants single, cancelling and same-group double flips, and the
  reference model computes the check bits as the RTL does, so an error in the
  grouping shared by both would not be seen. A planted flip must not meet a
  request that reads or writes the same bucket, which the testbench documents
  but does not enforce. Register 0x0084 + g is read only by the register bus
  testbench.
* A removal holds the verdicts of its group behind it until its drains are
  committed and its ACK requests have left the port schedulers, which delays
  the records of the group's other connections. A non-urgent request of the
  index leaves only when its port's transmit side is idle, and a request held
  in a crossing register through a tx_clk reset only after the reset, so a busy
  port or a long tx_clk reset holds the whole group.
* The engine sends SACK blocks without checking that the peer permitted them,
  and without TCP timestamps. The host installs only connections that fit
  (interface document, requirements on the host ASIC). With timestamps the
  option space leaves room for three SACK blocks, not four.
* An sdram_clk reset held longer than 64 ms loses the rings without a report.
* Verilator -Wall reports about 100 warnings over the whole design (counted by
  class in build/<variant>/lint.txt by ``make lint``); errors fail the lint.
* The first planted-fault row (a moved constraint) was applied once by hand to
  see that the pin check catches it before the table was committed.
* The ACK builder testbench (``make test-ack``, runs/ack_builder_tb.md) drives
  the builder's inputs directly, not through the scheduler and its crossing
  register, and does not test ``wants``, a reset in mid-frame or the RGMII DDR
  output. The specification does not state that a sum folding to 0xFFFF is sent
  as 0x0000, which the testbench requires.
* A reset reaches the units of a domain through asynchronous sets (the
  synchronizer's and then each unit's copy), so the edge on which each unit
  takes it is not timed, and two units can take it on different edges. A
  mover in reset one edge before the host link could then leave a record
  stored by the link but not verdicted, and send it again after the release
  (review case H3, doc/design_review.rst). The single eng_rst net had the
  same race. A clocked copy would take every unit on one edge, but would leave
  the units frozen rather than reset while PLL_ENG is unlocked, so the
  assertion stays asynchronous. Only the release is now taken by every unit of
  a domain on one edge, through D inputs (clock and reset plan, Resets), which
  the top-level testbench checks (runs/resets_events_scheduler.md). A
  zero-delay simulation takes every asynchronous set in the same step, so no
  testbench shows the assertion race. The first copy's set pin falls in the
  same cycle as its D input, and the release edge relies on nextpnr timing that
  pin as a register input; no route was read for it.
  Read against the routed storage design of 3ed5cca, two places could be
  harmed by such a split and were not simulated, because a zero-delay
  simulation cannot show it. In sdram_unit a queue entry can be released and
  counted as executed on the edge where its last WRITE is already turned into
  an inhibit by sdram_hold, which would leave stale ring bytes for a later
  drain, and the read queue's commit can disagree with its block RAM write
  enable in the same way. The sdram unit and the link intake take host_clk
  resets from different copies, so a split there could lose or repeat one
  word of a drain record. On seed 1 the sdram_hold net reaches its 93 sinks
  between 2.9 and 4.5 ns after it changes.
* An eng_clk reset clears a port's request crossing through registered clears
  (eng_clear, then clear_request to tx_clk), a cycle after the scheduler may
  still have prepared a request into the held head. If the source toggle is
  cleared more than about 0.5 ns before the tx_clk clear arrives, the transmit
  side sees a request for two tx_clk cycles and sends one ACK with the prepared
  request's head and the last request's SACK blocks, or repeats the last ACK.
  This was shown in a unit simulation of port_unit with a delay added on the
  clear path (0.5 to 3.0 ns; none at 0 ns). On the four storage routes of
  3ed5cca the toggle path is 0.17 ns shorter to 1.98 ns longer than the clear
  path before the flop's clock-to-output delay, so no false ACK is expected
  there, but no constraint holds that margin.
* An eng_clk reset clears the register bus's event staging words. A host that
  was part-way through staging an event when a reset it did not request
  arrived (PLL_ENG losing lock) would issue an event with zero words, and the
  interface does not tell the host to stage it again.
* A write of the reset register with both the eng_clk and the host_clk bit
  holds the two domains in reset together, which clears the link state (replay
  buffer, tracker and both sequence numbers) as a power-on reset does.
* The host link testbenches (``make test-link``, runs/link_unit_tb.md) do not
  drive lane skews beyond four bits or a second left-lane latency, and do not
  check the close rules of a frame. The specification gives no outcome for a frame that closes in the
  cycle an acknowledgment reads the frame table (it occurs 804 times in the
  frames run, and every result at the ports is checked).
* The DELAYF model (tb/models/ecp5_link_sim.sv) uses a delayed assignment,
  which Verilator evaluates when the delay ends, and delays over one bit time
  (taps above about 66) gave wrong bits in a separate trial, so the return-lane
  training sweep is not simulated correctly at high taps.
* The SDRAM read data is captured by fabric flops, not by the I/O cells,
  since the I/O cell's one clock serves the sdram_clk output registers. The
  flops are now fixed in the logic tile beside their pads, and the routed
  pad-to-flop delays are 0.40 to 1.09 ns on ff8b556 against the 1.0 ns that
  the clock plan assumes (0.40 to 3.34 ns on c1a58eb, where seed 4 left
  -0.14 ns of read setup).
* The design relies on settings that no constraint holds: the PHYs' receive
  and transmit internal delays (board straps, MDIO idle), the host's
  per-lane training of all 18 forward lanes against link_clk_p, and a host
  that clocks its return lanes from link_clk_p (interface, Requirements on
  the host ASIC). The left forward lanes keep 0.02 ns in their budget,
  within the error of its assumed figures.
* Verilator evaluates the right side of ``x <= #d y`` when the delay ends, so
  the host send clock of the top-level testbench, made with a 2,100 ps delay,
  follows the edge clock by 433 ps and not by the intended phase (seen in a
  scratch test of the same statement).

# Top-level testbench checks seen failing

The top-level checker (`tb/top/check.py`) replays each engine's acceptance trace through
the reference model and compares every ACK frame, host record, delivered-pointer record and
SDRAM write of a run with the model's. To show that each comparison can fail, we put one
fault at a time into the expected data or the logs of finished runs and checked again.
A plant passes only when the check fails with a failure line that the run without the
plant does not have.

Command, after `make -f tb/top/top_tb.mk test-top-ci` had left finished runs in
`build/tb_top/storage/` and `build/tb_top/wan/`:

    python3 tb/top/run.py --plants storage build/tb_top/storage
    python3 tb/top/run.py --plants wan build/tb_top/wan

| Plant | Base run | Fault put in | First new failure (storage) |
|---|---|---|---|
| ack | smoke | window of the first expected ACK request of port 0 flipped in bit 0 | port 0 ACK frames: frame 0 at 41825000 ps equals no remaining request of its connection; against the next one it differs from wire byte 57 |
| record | smoke | first payload byte of the first expected REC_DATA flipped | host records: group 0 mover record 4 of 26 expected, 26 received ... payload differs from byte 0 |
| drain | out_of_order | first payload byte of the first expected REC_DRAIN flipped | host records: group 0 drain record 0 of 8 expected, 8 received ... payload differs from byte 0 |
| pointer | smoke | delivered bit of the first REC_DATA in the expected commit order flipped | host records: delivered pointer, record 8 in commit order |
| write | latency_one | first expected ring byte flipped | group 0 SDRAM writes: byte 0 of 18 expected, 18 written: expected f3 at 0x007844c, written f2 at 0x007844c |
| latency | latency_one | bound of the first latency item set to 1 ns | latency lone: 572 ns against 1 ns |
| trace | smoke | first segment of the trace of each group dropped | host records: group 0 mover record 4 of 22 expected, 26 received |
| missing | smoke | records log read from a name that does not exist | missing log .../smoke/records.txt.planted |
| empty | smoke | SDRAM write log read as empty | empty log .../smoke/sdram_writes.txt |

All nine plants were caught in both variants. The out_of_order base run fails on its own
(the delivered bit of REC_DELIVERED, below), so for the drain plant the new drain failure
is what counts.

## Failures of the design that the same checks found

These came from the unplanted runs and are design faults, not checker faults. The first
mismatch of each is quoted from the check log of the named run.

- REC_DELIVERED records carry the delivered bit, which the record format leaves zero
  (every scenario with a drain, both variants): `8 REC_DELIVERED records carry the delivered
  bit, which the record format leaves zero for that kind` (out_of_order).
- The parser fills the tuple, sequence and hash fields of summaries whose class is not
  CLS_TCP (bad_frames, both variants): `port 2 frame p2f2 ... hash1 3434 (frame 0), hash0
  3115 (frame 0), ... seq 1100 (frame 0)`.
- An eng_clk reset alone reports no EVC_FAILED record, and port 0 then refuses every frame
  (reset_eng, both variants): `group 0 mover record 3 of 11 expected, 7 received: expected
  REC_EVENT ... info 4, received REC_EXCEPTION ... info 2` and `port 0 rx_dropped 36`.
  control_ready of the port units is high at the first eng_clk edge of the reset.
- EVC_REMOVED never leaves the mover, so its record stream stops after a remove
  (remove_reuse, both variants): `group 0 mover record 2 of 7 expected, 2 received: expected
  REC_EVENT ... info 3, received nothing`. The top level leaves the mover's drain_idle and
  base_rst inputs unconnected.
- Two host control frames queued together (60 and 98 bytes) make the link retrain about
  every 640 ns without end (control_frames, both variants): `the host link is not up at the
  end of the run`, 132 retrains. One control frame alone of 14, 60 or 98 bytes goes through.
- With the port RTL as it stood before its change to the urgent_waiting handling, ACKs
  carried one SACK block while no other urgent request waited (WAN latency_one, latency_two,
  latency_three, out_of_order): `the frame at 51033000 ps carries one of 2 SACK blocks while
  no other urgent request waits`. The current port RTL passes the same runs.

## What was not checked

- The registers: the register bus has no RTL yet, so the testbench sends events and soft
  resets through a stand-in (`tb/top/stubs/reg_bus.sv`) and the QSPI master model is built
  but not driven.
- The R4 run of three urgent ACKs did not reach the known miss. With the other ports of the
  group busy and a four-block tagged ACK ahead, the third ACK started 867 ns (storage) and
  963 ns (WAN) after its segment, against the bound of 2,000 ns. The worst-case alignment of
  the latency table was not produced.

## Second pass: the register port over QSPI

The register bus now exists, so the testbench reaches it only through the QSPI master model
at 15 MHz. The stand-in and its build switch are gone. Every event, MAC address, reset pulse
and counter read is a register transaction.

- The generator writes register operations into the command list: the `id` check, the
  sixteen `local_mac` words, and for each event the staging words that differ from those
  already staged, a go and a poll of `event_go` until the group shows nothing pending and
  the count of events issued equals the goes written. An install is a neighbor event and an
  install event, about 12 us of SCK, so an eight-connection setup ends near 117 us in the
  storage variant.
- Traffic starts at the time the scenario gives, once a read of `status` to `event_go` shows
  the link and all ports up, no reset pulse running and no event pending. The generator
  refuses a scenario whose traffic starts before its estimate of the setup's end, and a late
  setup moves every later time by the same shift, which the check reports. No run of this
  pass was shifted.
- `reset DOMAIN` and `rxreset port=P` are pulses of the reset register, so they take no
  duration. An eng_clk pulse also resets the register bus, and the generator writes the MAC
  addresses again after it. The PLL_ENG lock loss is no longer used as the eng_clk reset.
- At the end of a run a snapshot is written and the port counters, ECC counters and status
  are read over QSPI. Each word is compared with the counter it copies. `read NAME` reads
  `read_state` and the context and list, and the check compares them with the model's
  EV_READ result. `out_of_order` now reads three contexts, one during the fills.
- `latency ID max=one|two` takes the bound of the variant under test (1,844 and 1,924 ns
  storage, 1,878 and 1,958 ns WAN, the specification, section Budgets, ACK latency).
- The eng_clk reset walk moved from the checker into the reference model
  (`GroupEngine.reset_walk`). It now reports EVC_FAILED for an index whose state read is
  uncorrectable, where the checker's copy keyed on the failed bit instead, and it keeps the
  other fields of a walked context. The delivered-pointer tracker of the model already held
  eight entries a group, as the specification states. Its 63-drain limit an entry was
  missing and is added. `pytest refmodel/tests` passes, 92 tests.
- Domain resets are logged from the reset nets (`assert` and `release` lines), and the
  checker takes the tx_clk windows from them.

### Testbench faults found and fixed

| Symptom | Cause | Fix |
|---|---|---|
| `control_frames`: the link retrains every 640 ns, listed as a design fault in the first pass | the control bytes queue of the command process is static, so the second control frame carried the first one's 60 bytes ahead of its own 98, and the return layer rightly refused a frame longer than its head | queue emptied before each frame |
| the host model retrains on a "return replay timeout" 11 ns after its first return frame | the replay timer ran from the last acknowledgment even with nothing outstanding | timer held while no return frame is outstanding (`host_asic_model.sv`) |
| `remove_reuse`: "byte 3920 missing below the delivered pointer 78277" | the host model kept the old connection's buffer after EVC_REMOVED | buffer state of the cid dropped on EVC_REMOVED (`host_asic_model.sv`) |
| `reset_host`: "drain_record_ready while host_clk is in reset" at the edge where the reset rose | the rule sampled at the clock edge, before the gated ready settled, and host_clk stops while its divider is in reset | rules sampled 1 ps after a falling edge, host side on the free-running edge clock, each reported when it starts to fail |
| `id` read as zero | the first transaction ran while the register bus was still in reset | register operations start at 1 us |

### Status on b076b35 with uncommitted RTL

Commands: `make test-top-variant VARIANT=storage` (165 s of wall time with the build) and
`make test-top-variant VARIANT=wan` (236 s), three simulations side by side. The RTL in
`rtl/link` and `rtl/mem` had uncommitted changes, and some of them landed while the runs
were built. Both variants gave the same result, 9 passed and 11 listed misses, and the ten
plants of `run.py --plants` were caught in both.

| Scenario | Storage | WAN | First mismatch |
|---|---|---|---|
| smoke, bad_frames, drift, latency_one, latency_two, latency_three, credit_corrupted, reset_rx, control_frames | pass | pass | |
| out_of_order, stall_retrain, reset_tx, reset_sdram, reset_host, reset_host_l, hole_fill_held_writes, drain_delivered, fin_payload, remove_reuse | known miss | known miss | REC_DELIVERED records carry the delivered bit |
| reset_eng | known miss | known miss | group 0 record 3 is an EXC_UNKNOWN exception where EVC_FAILED for index 70 is expected |

Both design faults are among the departures that the specification lists under Rules the
RTL does not meet yet. The first pass's findings on the parser's non-TCP summaries and on
EVC_REMOVED no longer reproduce.

### New checks seen failing

- `id` mismatch: the run with the register bus still in reset (above).
- Events issued: a copy of `latency_two` with one go count changed from 2 to 7 gave
  `event_go counts 2 events issued, 7 goes were written`.
- Counter, status and reset-rule comparisons: a copy of the RTL under `build/tb_top/planted`
  with counters 2 and 3 swapped in the read multiplexer, one added to the retrain count in
  `status`, and `drain_record_ready` forced high in host_clk reset gave, in `bad_frames`,
  `counter 2 of port 7 reads 0, the counter holds 1` and `status reads 0001ff01, the status
  is 0000ff01`, and in `reset_host` `drain_record_ready while host_clk is in reset` at the
  pulse.
- Debug reads: plant `read` of `run.py --plants` (first expected context bit flipped).
- Reference model: `test_tracker_counts_63_drains_an_entry` and `test_eng_reset_walk` fail
  on the committed model, the walk test also with the checker's former walk (index 7, whose
  state read is uncorrectable, gets no EVC_FAILED).

### Not checked

- A known miss is listed by scenario, so while the delivered-bit fault stands, any other
  failure in those ten scenarios is only seen in their check logs.
- The R4 run of three urgent ACKs still does not reach the known miss: the third ACK
  started 875 ns (storage) and 907 ns (WAN) after its segment.
- Registers not read back: `snapshot`, `read_state` beyond its valid and group bits,
  `sdram_level`, and the reset pulse length, which the logs show as about 190 ns but no
  check compares with 16 eng_clk cycles and three cycles of the domain.
- The setup estimate assumes the engine takes its first event 24 us (storage) or 7 us (WAN)
  after power-up. A power-up walk of the length the specification gives for an eng_clk
  reset would shift the storage runs, which the runs then report.

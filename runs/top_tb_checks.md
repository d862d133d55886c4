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

## Untagged four-block ACKs whose IPv4 header sum carries

No scenario had sent an untagged ACK with four SACK blocks whose IPv4 header sum carries
out of 16 bits, and a builder fault in exactly that case had passed the twenty storage
scenarios. In such an ACK every header word but the addresses is fixed (0x4500, 0x004c,
0x0000, 0x4000, 0x4006, together 0xc552), so `ack_sum_carry` gives six untagged
connections, each on its own port, addresses that bring the sum to the values below. The
sums were computed on frames built by the reference model (`refmodel.ackframe.ack_frame`).
Each connection gets four holes and then five segments (the fourth range, two duplicates
and two extensions) that are each answered with a four-block ACK, and the holes are then
filled.

| Connection | Port | Local | Peer | Header sum | Folded | Checksum |
|---|---|---|---|---|---|---|
| once | 0 | 192.168.1.10 | 10.1.0.2 | 0x19107 | 0x9108 | 0x6ef7 |
| ones | 1 | 192.168.1.10 | 10.3.110.247 | 0x1fffe | 0xffff | 0x0000 |
| refold | 2 | 192.168.1.10 | 10.3.110.248 | 0x1ffff | 0x0001 | 0xfffe |
| twice | 4 | 192.168.1.10 | 172.16.204.234 | 0x2fffe | 0x0001 | 0xfffe |
| thrice | 5 | 192.168.250.10 | 192.168.191.80 | 0x3fffc | 0xffff | 0x0000 |
| plain | 7 | 10.0.0.1 | 10.2.38.170 | 0x0ffff | 0xffff | 0x0000 |

The frame comparison already fails on a wrong checksum byte, but only for sums that a run
produces. The scenario therefore names, in `option` lines, how many untagged four-block
ACK frames must have a sum that carries (25), carries two or more (10), carries again when
the carry is added back (10) and folds to 0xffff (15), and the checker counts them on the
wire. Both variants reached exactly these counts:

    check: note: IPv4 header sums: 30 untagged four-block ACK frames, whose header sum
    carries out of 16 bits in 25, carries two or more out of 16 bits in 10, carries again
    when the carry is added back in 10, folds to 0xffff in 15

### Runs

On 04ad60e with the new scenario and the checker change uncommitted, in a build folder
that no other run used:

| Command | Result |
|---|---|
| `TOP_TB_JOBS=2 make test-top-variant VARIANT=storage` | 21 passed, 0 failed, about 4 min with the build |
| `TOP_TB_JOBS=2 make test-top-variant VARIANT=wan` | 21 passed, 0 failed, 324 s with the build |
| `python3 tb/top/run.py --plants storage build/tb_top/storage`, and wan | 11 of 11 plants caught in each |

The checker's messages were reworded after these runs, and `tb/top/check.py` and the
plants were run again on the same 42 run folders with the same outcome.

A scan of the transmitted frames of the storage runs found no carrying IPv4 header sum
in any of the 925 ACK frames of the other twenty scenarios, tagged or not. In
`ack_sum_carry`, 60 of its 72 ACK frames carry, among them ACKs of zero to three blocks.

### Seen failing

| Fault | Command | Result |
|---|---|---|
| End-around carry of the IPv4 sum dropped in a copy of the RTL (`ip_sum <= 17'(ip_sum[15:0]) + 17'(ip_word);` in `build/tb_carry/rtl/port/ack_transmit.sv`) | `make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_JOBS=2 TOP_TB_RTL_DIR=$PWD/build/tb_carry/rtl TOP_TB_BUILD=$PWD/build/tb_carry/storage test-top-build`, then `TOP_TB_JOBS=2 python3 tb/top/run.py storage build/tb_carry/storage` with the 21 CI scenarios | `ack_sum_carry` fails and the other twenty pass (20 passed, 1 failed). The first ACK of ports 0, 1, 2, 4 and 5 "answers no request of the model", since its IPv4 checksum is wrong, and port 7 (no carry) matches. |
| Addresses of a copy of the scenario moved to 10.0.0.1 and 10.2.0.2 | `tb/top/gen.py`, `Vtb_top` of `build/tb_top/storage` and `tb/top/check.py` on `build/tb_carry/moved/` | every comparison passes and the four counts fail, the first with `the header sum carries out of 16 bits in 0 untagged four-block ACK frames, the scenario asks for at least 25` |
| Plant `header_sum` (the addresses left out of every counted sum) | `python3 tb/top/run.py --plants storage build/tb_top/storage`, and wan | caught in both variants with the same failure line |

A second copy of the RTL folded the deferred carry with a 16-bit add in the cycles after
the address words, which would lose a carry that is added to 0xffff. It passed
`ack_sum_carry` and `out_of_order`. The fault is equivalent in this builder: it adds each
word together with the carry of the add before, and a running sum of 0xffff with a carry
pending can only follow from the same state and a word of 0xffff, which its start value
rules out. The refold connections therefore guard a builder that sums the whole header
before it folds, not the present one.

### Not checked

- Tagged ACKs with a carrying IPv4 header sum, and TCP checksums that fold to 0xffff.
- The end-around carry fault was run in the storage variant only.

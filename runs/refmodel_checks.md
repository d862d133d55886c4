# Reference model and engine testbench checks

The reference model (`refmodel/`) has its own unit tests, and the engine testbench
(`tb/engine/`) compares the group engine against it request by request. Each check
was run once on a planted bad input and failed as below. The planted copies, stubs
and files were made in the scratch folder `build/tb_engine/planted/` and are not
kept.

## Planted faults

Model unit tests (`python3 -m pytest -q refmodel/tests`, 88 tests) were run on a
copy of `refmodel/` with one fault edited in at a time:

| Fault in the copy | Tests that failed |
|---|---|
| ACK window not shifted by window_shift | 2 (window run, credit update) |
| SACK blocks in reverse rank order | 2 (hole fill and SACK order, both variants) |
| tuple_crc without the final inversion | 1 (hash against zlib.crc32) |
| nearest entry evicted instead of the farthest | 2 (eviction, both variants) |
| TCP checksum of the ACK over two extra zero bytes | 20 (ACK frame checksums) |
| zero-length segment accepted at seq = RCV.NXT + WND | 1 (acceptance table) |
| hole fill compares starts without modulo 2^32 | 2 (sequence wrap, both variants) |
| delivered bit left clear on a filling REC_DATA | 2 (delivered pointer) |
| Ethernet padding counted as payload | 4 (acceptance, pure ACK, FIN rules) |

The first version of the acceptance fault (`first <= window` for LEN > 0) passed
every test. It is equivalent: the extra segment keeps no byte and is dropped with a
duplicate ACK either way. The first version of the wrap fault also passed, and a hole
fill across 2^32 was added to the wrap test, which now catches it.

Comparison and trace checks:

| Check | Planted input | Result |
|---|---|---|
| compare.py, field by field | window of the third ACK request changed in the expected file of read_during_update | `window expected 0x7478 got 0x7468`, FAIL, exit 1 |
| replay trace parser | a segment line with a summary `0123zz` | `cannot parse`, exit 1 |
| compare.py, sweep order | one sweep index skipped in the in_order trace | `sweep order: 0x29 follows 0x27`, FAIL |
| compare.py, trace port | trace_port 3 on the sweep that sends conn 5's owed ACK | `trace_port 3 where ack_full[0] decides`, FAIL |
| make_inputs.py | a 1,500-byte payload; an index of 600 in the WAN variant | `frame of 1554 bytes is longer than 1518`; `index 600 beyond wan size`, exit 1 |
| tb/engine/Makefile | no engine sources | `no engine RTL in rtl/engine`, exit 2 |

Testbench checks, with two stand-in engines built from a stub in the scratch folder:

| Planted fault | Testbench error lines |
|---|---|
| summary_ready high in reset | `ready asserted in reset` |
| events taken while verdict_almost_full | `event accepted while verdict_almost_full` |
| trace_ack_full always 1 | `trace_ack_full 1 never shown by ack_full[0] in 48 cycles` |
| verdict_valid high in reset | `output valid in reset` |
| trace_port one above the port served | `trace of a segment on port 1 that was never taken` |
| trace_kind 3 | `trace_kind 3` |
| two ack_valid bits at once | `ack_valid 0011 is not one-hot` |
| the real engine stopped by `+limit=2500` | `time-out: ports taken 0 1 0 0, traced 0 0 0 0, events 2/2` |

## Engine testbench against the RTL

Runs engine-storage and engine-wan: `make -C tb/engine VARIANT=storage test` and
`make -C tb/engine VARIANT=wan test`, with `rtl/engine/` as it stood when this record
was written. One case passes in each variant and eleven fail, all for the three
reasons below. Everything else agrees bit for bit, including the random case (2,449
verdicts and 2,329 ACK requests in the storage variant) and the planted SECDED
errors.

| Case | Storage | WAN | Mismatches |
|---|---|---|---|
| acceptance_edges | FAIL | FAIL | event record port; WAN slot code |
| back_to_back_same_conn | FAIL | FAIL | event record port |
| classes | FAIL | FAIL | read of an index that is not valid |
| evict_full_list | FAIL | FAIL | event record port |
| fin_with_payload | FAIL | FAIL | event record port |
| in_order | FAIL | FAIL | event record port |
| install_remove_in_pipeline | FAIL | FAIL | event record port, reads of indices that are not valid |
| out_of_order_merge | FAIL | FAIL | event record port |
| random | FAIL | FAIL | event record port |
| read_during_update | PASS | PASS | |
| snd_nxt_from_credit | FAIL | FAIL | event record port |
| stash_overflow | FAIL | FAIL | event record port, read of an index that is not valid; WAN slot code |

- Event record port. The specification gives an event record zero in every field but
  event_record, conn and event_code. The engine puts the install's port, or the
  context's port, in bits 1:0. First instance: `verdict #1, r12 event, op 0 conn 0x29,
  port expected 0x0 got 0x1` (acceptance_edges, storage).
- Read of an index that is not valid. The specification answers a read only for a
  valid index. The engine answers every read. First instance: `read seen, not
  expected, r53 event, op 3 conn 0x5b` (classes, storage).
- WAN slot code. The specification puts the table bit at BUCKET_W+2 (bit 9 in the WAN
  variant). The engine puts it in bit 11 in both variants. First instance in
  stash_overflow (WAN): `slot expected 0x2e0 got 0x8e0`. The storage variant is not
  affected, because BUCKET_W+2 is 11 there. This difference showed only after the
  stash case read back every installed connection; the first version read three of
  them, none in table 1.

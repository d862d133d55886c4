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

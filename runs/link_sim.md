# Host link and register bus, development simulation

Before the top-level testbench existed, we ran `host_link` and `reg_bus` in a
development testbench of their own, built with Verilator 5.046 (`--binary --timing`).
That testbench is not part of the repository; the models it drove are:
`tb/models/host_asic_model.sv` (the host end of the link), `tb/models/ecp5_link_sim.sv`
(ODDRX2F, IDDRX2F, DELAYF) and `tb/models/ecp5_prims_sim.sv` (ECLKSYNCB, CLKDIVF).

## Host link

The testbench drove two movers with random records (REC_DATA with and without a drain,
REC_PEER, REC_EVENT; payload byte s of connection c given by the model's
`payload_byte(c, s)`), a drain path that emits the drains in bursts of at most 512 bytes
two microseconds after their filling record, and random ready on the credit and control
outputs. The host model checked every frame's CRC and sequence number, placed payload by
sequence number, moved the delivered pointer, consumed bytes only up to it and compared
each with `payload_byte`. The testbench checked that every connection's delivered
pointer reached the end of its data and that every credit and control frame arrived once,
in order and unchanged. Return lane skew was 0, 310 and 150 ps; the left edge clock ran
400 ps behind the right one.

| Test | Fault | Outcome at the last revision |
|---|---|---|
| basic | none, 15% of records fill a hole | pass |
| control_lengths | control frames of every length 1 to 98, bursts of 23 credits | pass |
| return_crc | one return word corrupted during a credit frame | pass, 1 retrain, credit resent and delivered once |
| forward_crc | forward words corrupted, 1 then 3 | pass, 4 retrains |
| forward_drop | forward words lost, 1 then 5 | pass, 2 retrains |
| return_gap | the host skips one return frame | pass, gap retrain, frame resent |
| lanes_off | return lanes held low for 3 us | pass, full delay sweep of 5,920 cycles |
| ack_timeout | the host withholds acknowledgments for 12 us | pass, timeout retrain, 16 repeats discarded |
| host_reset | host_clk reset for 20 cycles and for 1 cycle in traffic | pass, 2 retrains, no byte lost or repeated |
| left_reset | host_clk_l reset for 10 cycles | pass, 1 retrain |
| eng_reset | eng_clk reset in the middle of a record | pass, 2 records aborted and dropped by the host |
| eng_reset, all data records with a drain | as above | pass |
| basic, 60% drains, 50% stalls | none | pass |
| basic, 14 connections a group, 80% drains, 300 records a mover | tracker full | pass; all 8 entries of group 0 in use and mover 0 held for 64,309 cycles in all, no deadlock |

The checks were seen to fail on real faults during development: a record one word short
(a testbench handshake that read ready after the clock edge), payload bytes that
differed from `payload_byte` (the same race), control frames with the wrong bytes (an
unpacker that did not close a control frame whose byte count is a multiple of five,
found by basic; control_lengths was added after it), and a return limit that moved back for one cycle (found by
the model's monotonic check after the limit was pipelined). Each was fixed and the whole
set run again.

## Register bus

The testbench drove QSPI transactions with a half period of 33.3 ns (15 MHz): ID and
status reads, burst write and read of the MAC registers, a snapshot with the counters
changing after it, event staging and go with the handshake, a debug read result of
group 1, a host_clk soft reset pulse counted at 16 eng_clk cycles, and an eng_clk reset
in the middle of a write followed by a read. All passed for both variants. The same test
passed with half periods of 25, 20 and 16.7 ns and failed from 14 ns on (reads returned
shifted nibbles), which shows the read check failing on too fast an SCK.

## Not run

- Full-rate traffic (all ports at line rate) and the budgets of the link were not
  simulated here.
- No run with drifting or unrelated clocks beyond the fixed phases above.
- Gate-level simulation and four-state (Icarus) runs were not done.

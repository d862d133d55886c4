# Release served while the verdict queue is almost full

The mover asserts verdict_almost_full while 192 or more verdict-queue entries are in use,
and the engine arbiter then holds off every event except EV_RELEASE (specification,
sections Payload mover and Events). A removal waits at the mover until its EVC_REMOVED
record is out, then hands EV_RELEASE to the event multiplexer's release register. If the
arbiter held that release too, a second removal behind it would stop the mover for good,
so the level would never fall. The top-level scenario `release_almost_full` carries the
directed case of tests/cases/model_cex/release_held_almost_full.txt through the whole
design and checks it against the reference model like every other scenario.

## Scenario

Group 0 has two connections, a (index 140, port 0) and b (index 141, port 1), each of
which receives 2,920 bytes in order and then its FIN. At 160 us the host model stops
acknowledging for 350 us. Two 1,200-byte segments a port on ports 4 to 7 fill the
1,024-word replay buffer, and minimum-size pure ACKs on ports 0 to 3 (65 a port, each
a two-word REC_PEER) then fill group 0's record crossing, so the mover stalls. EV_REMOVE
of a and of b follow, and both EVC_REMOVED records wait near the head of the queue with
two pure ACKs ahead of them. Next come 48 installs of free indexes (one EVC_INSTALLED
each), and only then minimum-size pure ACKs at line rate on all four ports, which fill
the port FIFOs and keep the ports at line rate until about 50 us after the link is
let go.

We put the installs ahead of the frames, which is not the order of the case. Filling the
FIFOs first and installing until the flag rises leaves the level at 192, or 193 with an
event in the pipeline. The mover retires a removal when it hands over the release, and
a single retirement can then bring the level under 192 before the release is taken, so
the faulty design could go on. Frames are not held by the flag, and in our order they
carry the level to about 205.

An install of another index (299) is started at 503.9 us, after the flag has risen, and
must wait for it to fall. An install of a new connection on index 140, whose register
writes begin at 552 us, must get EVC_INSTALLED, and a 500-byte segment then reaches the
host on it.

| Event | Storage | WAN |
|---|---|---|
| Entries in use when EV_REMOVE of a and of b are taken | 2 and 3 | 2 and 3 |
| Entries in use when the last of the 48 installs is taken | 51 | 51 |
| verdict_almost_full rises | 495.26 us, 192 entries | 495.29 us, 192 entries |
| Most entries in use while asserted | 206 | 206 |
| Host acknowledgments resume | 510 us | 510 us |
| Release of a handed over, taken | 513.347 us (205), 513.547 us (204) | 513.347 us (205), 513.413 us (204) |
| Release of b handed over, taken | 514.425 us (205), 514.480 us (204) | 514.425 us (205), 514.480 us (204) |
| verdict_almost_full falls | 515.29 us, 191 entries | 515.29 us, 191 entries |
| Held install on offer while asserted | 1,019 cycles | 1,031 cycles |
| Install on index 140 taken, its EVC_INSTALLED at the host | 561.50 us, 562.29 us | 561.54 us, 562.29 us |

Both releases were taken with the flag asserted. Ports 0 to 3 accepted 172, 172, 170 and
169 frames and refused 31 each, and the host link retrained 39 times during the hold and
was up at the end.

## Checks

The framework compares every ACK frame, host record and SDRAM write with the model, as
for every scenario. The scenario adds these expectations:

- `expect almost_full group=0`: the flag rises and falls during the traffic, and an event
  other than EV_RELEASE is on offer while it is asserted.
- `expect removed a`, `expect removed b`: an EVC_REMOVED record of each reaches the host.
- `expect release a`, `expect release b`: the engine takes each EV_RELEASE while
  verdict_almost_full is asserted.
- `expect installed reuse`: the install on index 140 is taken after the flag falls and
  after the index's EVC_REMOVED record has reached the host, and its EVC_INSTALLED record
  follows.

The testbench observes verdict_almost_full, the engine's event handshake, the release
handshake and the mover's vq_write and vq_done by hierarchical reference, for logging and
checks only. It logs each flag edge, each event taken and each release handed over, all
with the level. It also reports an error in every scenario when the engine takes an event
other than EV_RELEASE while the flag is asserted. These references are left out of the
netlist build, where the new expectations therefore fail instead of passing.

The generator gained `seg ... count=N` for repeated segments and the four expectations.
The checker now ignores the blank line that a testbench error quoting a register line
leaves in the log. Before, such a line made the checker stop with a traceback, which
still failed the run but hid the other findings.

## Runs

Verilator 5.046, built with `-j 2` on a shared machine:

```
make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_JOBS=2 TOP_TB_BUILD=$PWD/build/tb_top_release/storage test-top-build
python3 tb/top/run.py storage build/tb_top_release/storage release_almost_full
make -f tb/top/top_tb.mk VARIANT=wan TOP_TB_JOBS=2 TOP_TB_BUILD=$PWD/build/tb_top_release/wan test-top-build
python3 tb/top/run.py wan build/tb_top_release/wan release_almost_full
```

The run covers 646 us of simulated time. The simulation took 30 to 39 s of wall-clock
time in the storage variant and 30 to 32 s in WAN over our runs (run.py reports it as
"simulated"), and a build took 2 to 4 minutes. The result lines:

```
PASS top/release_almost_full storage (31 s simulated)
    check: 691 segments, 15 frames sent, 753 records (0 aborted), 0 SDRAM writes
PASS top/release_almost_full wan (30 s simulated)
    check: 691 segments, 15 frames sent, 753 records (0 aborted), 0 SDRAM writes
```

With the new testbench lines, the 21 scenarios of the CI list passed in both variants,
and the checker's eleven planted faults were still caught on the storage runs. After the
last change to the checker, smoke, remove_reuse and release_almost_full were run again
in both variants and passed, and the logs of the other runs were checked again.

## Planted fault

In a copy of the RTL, the arbiter's eligible term was changed so that EV_RELEASE is held
off like every other event:

```
assign eligible = {event_valid && !verdict_almost_full, summary_valid};
```

It was built with `TOP_TB_RTL_DIR=$PWD/build/tb_top_release/fault_rtl` into
build/tb_top_release/fault_storage and fault_wan. The scenario failed in both variants
with the same findings:

```
FAIL top/release_almost_full storage (33 s simulated)
    check: FAIL: testbench: 804072748 group 0 did not take its event within 300 us
    check: FAIL: verdict queue hold: verdict_almost_full of group 0 rose at 495.26 us with 192 entries in use and was still asserted at the end of the run
    check: FAIL: verdict queue hold: the engine took no EV_RELEASE of a (index 140)
    check: FAIL: verdict queue hold: the engine took no EV_RELEASE of b (index 141)
    check: FAIL: verdict queue hold: the install of reuse never reached the engine
    check: FAIL: host records: group 0 mover record 274 of 478 expected, 274 received:
        expected REC_EVENT cid 0x12c port 0 seq 0 length 0 info 1 fin 0 delivered 0 peer_ack 0 peer_window 0
        received nothing
```

The group stops as the case describes. The mover hands over the release of a at
513.347 us with 205 entries in use, the register keeps it, and the mover sends the
EVC_REMOVED record of b and then waits to hand over the second release. The release of
b is never handed over, and the flag is still asserted at the end of the run. Both EVC_REMOVED records reach the host, so the removal
expectations pass, and every other check listed above catches the stop. The first
record missing is the EVC_INSTALLED of the first fill install.

## Not checked

- Only group 0 and this one order of removals, installs and frames were run. A release
  meeting the flag in group 1, or after an eng_clk reset, was not.
- The count of 65 pure ACKs a port fits the present depths of the mover's output FIFO,
  the 512-word record crossing and the replay buffer. If those change, more or fewer
  verdicts wait ahead of the removals. The release expectations then fail rather than
  pass, because they require the flag asserted when each release is taken.
- The bound of 507 entries that the specification derives was not approached (206 at
  most here).
- A register event waiting without bound behind a stream of releases and credits was not
  exercised.
- The scenario was not run on the netlist. It is in the CI list of both variants.

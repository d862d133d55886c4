# Host link unit testbenches

Two self-checking Verilator testbenches drive `host_link` alone at its ports, with
`tb/models/host_asic_model.sv` at the far end of the lanes and the ECP5 DDR, delay and
divider models of `tb/models/`. Both are built with Verilator 5.046
(`--binary --timing -O2`) and run by `make test-link`, which also runs the record FIFO
testbench. Each build takes about 35 s on two cores and each run 5 to 10 s.

- `tb/link/tb_link_return_lanes.sv` (`make test-link-lanes`) delays each return lane
  by its own whole bits and fraction of a bit and retrains the link in mid-traffic,
  until lane 0 has trained at each of its word offsets 4 to 7 and lanes 1 and 2 have
  trained at every skew of -4 to +4 bits against each of them (offsets 0 to 11), and
  every word phase of 0 to 15 bits has been trained. A retrain is forced by shifting
  the lanes, by a 3 us lane drop with new fractions (a full delay sweep), by a
  corrupted return word or by a corrupted forward word, each some time after the end of
  a return frame. Every credit and control frame given to the host model must leave
  the credit and control ports once, in order and unchanged, and 400 forward records
  must reach the host in order. A retrain without a disturbance fails the run.
- `tb/link/tb_link_frames.sv` (`make test-link-frames`) drives both mover ports and
  the drain port with records of every kind, deserializes the forward lanes itself
  and checks every word against a model written from the specification: training
  words, ACK words with their CRC and return fields, frame heads, bodies and tails with
  the CRC, frame numbers, the 63-frame limit, resent frames equal to their first
  send, whole records in the order of each source, the delivered bit of each REC_DATA,
  each REC_DELIVERED and its pointer, eight tracker entries a group, drains only after
  their REC_DATA, and at most 1,024 words unacknowledged. The host model checks payload
  bytes and the delivered pointer.

The trained offsets and a few events (a frame close in the cycle an acknowledgment
reads the frame table, a repeated return frame discarded) are read from inside the
link for coverage only. Every check is made at the ports.

## Results, default seed

| Run | Outcome | Figures |
|---|---|---|
| `make test-link-lanes` | pass | 53 steps, 81 retrains: 74 forced (7 lane drops, 46 lane shifts, 21 corrupted words) and 7 after a return frame that the host model cut short (below), longest 38.7 us; 2,487 credits and 432 control frames once each in order; 3 return frames repeated after acceptance and discarded |
| `make test-link-frames`, full sequence | pass | 3,297 frames (1,942 of 62 words, 27 resent), 25,243 ACK words, 4,927 records, 540 REC_DELIVERED, 63 frames and 1,022 words unacknowledged at most, 8 drains a group, 804 frame closes in the cycle of a table read, 5 planned retrains |
| `make test-link-frames`, `+held_headers` | fail on the intake before its fix, pass after it | 2 corrupted records before the fix |

Seeds 2 and 3 (`+verilator+seed+N` on the built binaries) pass in both testbenches,
the lanes testbench taking 69 and 79 steps. An earlier form of the frames testbench, with
other random draws in its small-frame phase, failed on seed 3 by the intake fault below
(`source 0 record a02f564e00610831` with two words for a length of 6), which is how it
was found.

## Intake fault: a source chosen again after a held header

A record of header words only (REC_EVENT, REC_PEER) is chosen, and the framer then
holds the intake's output for more than five cycles while the header leaves (63
frames unacknowledged or the replay buffer full). In the cycle after its second header
word leaves, the registered `waiting` flag of that source still shows a complete
header, the five quiet cycles after the choice are over, and no other source waits, so
the same source is chosen again. Its header stage then holds the next record's word 0,
if any, with the old word 1 and end flag. The record leaves cut or with a wrong word 1,
and the following words of the mover are dropped as words outside a record. From the
seed 3 trace of `link_intake` (mover 0 alone, times in ps, one line a host_clk cycle):

```
328220784 emit HEADER1  count0 2  waiting 001  chosen_recently 00000  stage_ready 1
328227451 emit IDLE     count0 0  waiting 001  chosen_recently 00000  choose 1 choice 0
328234117 emit PREPARE  word0 a02f564e00610831  word1 0001000000000000 (the event's)  ends 1
```

`+held_headers` reproduced it on every run: mover 0 alone sends header-only records
back to back while acknowledgments are held for 7 us, three times. The fix in
`link_intake.sv` qualifies each registered waiting flag with the present header
count, so a source whose header has just left is not chosen on the stale flag.
With it, `make test-link` passes all three testbenches and the `+held_headers`
case on the default seed.

## Planted faults

Each fault was put in a scratch copy of `rtl/` under `build/tb_link_unit/<fault>/`
and the same testbench built from it with
`make <target> LINK_UNIT_RTL_DIR=build/tb_link_unit/<fault> LINK_UNIT_BUILD=build/tb_link_unit/<fault>/build`.

| Fault | Change | Target | Outcome |
|---|---|---|---|
| fault_lanes | `link_lanes_rx.sv`, a lane offset of 8 to 11 takes its symbol from `strobe_delayed[1]` in place of `[2]` | test-link-lanes | fail: the first setting puts lane 2 at offset 9, as in the passing run, and the link is not up after 600 us |
| fault_expect | `link_return.sv`, the expected return number also rises on a repeated frame | test-link-lanes | fail: control frame 39 arrives on the wrong port with other bytes, 3,204 errors |
| fault_table | `link_replay.sv`, an acknowledgment reads the frame end of `ack_seq_in` in place of `ack_seq_in - 1` | test-link-frames | fail: frame 936 leaves with 1,037 words unacknowledged, then the resend after the first timeout starts inside a frame (body words outside a frame), 4,647 retrains, 129,764 errors |

A fault that let a repeated return frame count as in order (`frame_in_order`) passed
the lanes testbench, because such a frame is still not kept (`frame_keep`). It is
equivalent at the ports for well-formed frames, and fault_expect was drawn in its
place.

## Found in the models and tools

- The host ASIC model deletes a return frame from its replay when our acknowledgment
  of it arrives, also while it is sending that frame again after a retrain, and then
  ends the frame early with a tail. We retrain on the short frame, as the
  specification requires. Both testbenches count these retrains apart (7 in the
  default lanes run), so they are not failed as retrains without a cause. The
  top-level scenarios use the same model.
- Verilator 5.046 mixes up the elements of an unpacked array of queues
  (`int q [3][$]`): a push to one element appears in another. The testbenches keep one
  queue a source.
- Verilator evaluates the right side of `x <= #d y` when the delay ends, not when the
  assignment is made, so the lane delays use a forked assignment of a value taken
  mid-bit. The top-level testbench makes its host send clock this way with a delay of
  2,100 ps, more than half a period, so that clock follows the edge clock by 433 ps
  (seen in a scratch test of the same statement, not in the top-level run).

## Not checked

- The specification does not say what happens when a frame closes in the cycle an
  acknowledgment reads the frame table. The case occurs (804 times) and every
  consequence at the ports is checked, but no outcome is stated to check it against.
- The close rules of a frame (62 words, four idle input cycles, no room) are not
  checked, since the input timing is not seen at the framer. Only the 62-word limit is.
- An acknowledgment outside the sent range, a return sequence gap, an eng_clk reset
  with an aborted record, host_clk and host_clk_l resets, and skews beyond four bits
  were not driven. The left lanes keep one latency (9 bits behind lane 4) in every run.
- A resend is checked to repeat its frames exactly and to skip none, but not to start
  at the oldest unacknowledged frame rather than earlier, since the time an
  acknowledgment takes to reach the skip logic is not specified.

## Record intake and link faults

Two testbenches were added, written from the specification apart from the RTL.
`make test-link-intake` drives the intake alone with both movers and the drain
path offering records at one word a cycle. It fails on a gap between records while
a whole record waits, on a drain record chosen while a mover's crossing holds a
whole record (unless the three records before were all mover records), and on a
drain that waits behind a fourth mover record. `make test-link-faults` runs six
cases: an acknowledgment beyond the sent range, one behind the oldest frame, a gap
in the return sequence, and a reset of host_clk, host_clk_l and eng_clk in
mid-traffic, each with an access in the first cycle after the reset ends.

Both failed on the RTL they were written against. The intake testbench failed on
the intake of 7beda86 (a gap and a preparing cycle a record) and on an unfinished
rewrite ("drains alone: 1420 gaps while the next burst was on offer", "355 times a
drain waited behind a fourth mover record"). The eng_clk_reset case failed on
7beda86 with credit_valid and control_valid high while eng_clk was in reset (39
cycles wholly in reset with a port not refusing), against the specification's
rule that a domain in reset refuses every transfer of its ports.

With the rewritten intake and the link return's ports closed during an eng_clk
reset, all link units pass, and the intake takes one word every host_clk cycle
(150.0 M words/s, measured with a copy of the testbench that prints the rate, in a
saturated window and in a window of drains alone). Its new simulation checks (a
REC_DELIVERED before its pointer is ready, a summary length that disagrees with
the record's last flag, a one-word mover record) each fired on a planted fault in
a copy of the RTL. The intake alone times at 194.4 MHz out of context and the host
link at 189.6 MHz (storage, seed 1), against the 200 MHz target; the link's worst
path is now the replay buffer's unregistered RAM output. The intake needs 1,980
LUT4, 2,249 flip-flops and 8 EBRs (both 512-word crossings and both summary
stores).

## host_clk paths of the framer, return queue and drain queue

The storage routes of c4a8f17 missed host_clk (150 MHz) on three of four seeds, each
time inside the host link and each time on a different path:

| Seed | host_clk (MHz) | Worst path |
|---|---|---|
| 1 | 127.3 | replay stage `out_valid` through the framer's `take_body` into the load enable of the stage's 67 data flops, 7.1 ns of it routing |
| 2 | 135.5 | `copy_load` through the carry chain of `queue_read_next` into the address of the return queue EBR |
| 3 | 146.8 | `drain_position` through `queue_room` and `drain_write` into the carry chain of the drain queue's `queue_level` |
| 4 | 155.5 | met |

Out of context the link was limited by the replay buffer's EBR read without its
output register (4.26 ns from the clock to the data) and, once that was registered,
by the frame table read in the same way. Each of the routed paths is a decision that
fans out through a LUT or two into a wide enable or a carry chain, so we moved the
decisions ahead of the fanout.

- The stage in front of the framer now sits in `link_replay`. A frame that closes
  while a word waits is either full or out of room, so the framer's ready does not
  need the stage's valid, and it is registered a cycle ahead from the next values of
  `frame_open`, `body_full` and the room flags. The stage's load (`!stage_valid ||
  ready`) is registered the same way in four copies with `keep`, one for each quarter
  of the word, so every load enable comes straight from a flop. A `body_last` flag
  beside `body_count` keeps the count's compare out of the ready.
- The room flags are now the sign of one subtraction, the write pointer less the
  release pointer with the reserve already added as the release pointer is
  registered. They are taken a cycle before the framer reads them and are exactly as
  old as before, so the reserve of five words still holds.
- The replay buffer is two 512 x 72 `mem_ram` halves with the EBR output register in
  place of the first fabric stage. The halves are chosen behind the output registers
  by four copies of the delayed address bit. A read still returns its word two cycles
  after the address.
- The frame table (64 x 11) is distributed RAM. The end of frame s is kept in slot
  s + 1, so an acknowledgment addresses the table with its own low bits and no
  subtraction. This frees the EBR that held the table.
- The return queue's next read address selects between `copy_read` and a register
  that holds `copy_read + 1`, so no carry chain follows `copy_load`.
- In the intake, the drain queue's level loads one of its registered neighbours, and
  `queue_fill` reads a registered `queue_any` flag in place of a compare of the
  level. The drain stage's ready no longer contains its own valid, the REC_DELIVERED
  steps of `word_select` take `stage_ready` with the drain head's valid in place of
  `stage_take`, and the turn flags of the choice (`last_mover`, `mover_run`,
  `drain_turn`) follow a choice a cycle later from the registered go. Nothing is
  picked in the cycle after a choice, so no pick sees the older flags.

No cycle changes at the link's ports or in its records. `make test-link` gives the
same figures before and after the change: 2,498 frames (2,112 of 62 words, 22
resent), 9,306 ACK words, 4,829 records and 562 frame closes in the cycle of a table
read in the frames testbench, 30 frames and 900 records with `+held_headers`, 103
retrains with 3,405 credits and 596 control frames in the lanes testbench, and 2,792
records (137,471 words) in the intake testbench. The six fault cases and the record
FIFO testbench pass. An earlier form of this change, before the last three timing
edits, was synthesized in the whole storage design (`make synth VARIANT=storage`),
which gave 162 DP16KD and 22 PDPW16KD without an error. `make test-top-variant
VARIANT=storage` passed all 33 scenarios on a tree with the final form.

### Out of context, before and after

Run `link-ooc storage seed N`, host_clk at 200 MHz, on the link RTL of c4a8f17 and on
this change with the other sources the same. Each seed was placed and routed alone
with `make -f rtl/link/link.mk link-ooc-synth` and
`make -f rtl/link/link.mk build/link/ooc-storage/host_link-seedN.json LINK_SEED=N`.

| Seed | host_clk before (MHz) | host_clk after (MHz) | host_clk_l after | eng_clk after |
|---|---|---|---|---|
| 1 | 189.6 | 187.1 | 278.6 | 201.3 |
| 2 | 175.8 | 166.4 | 304.2 | 195.8 |
| 3 | 165.1 | 176.1 | 284.1 | 179.4 |
| 4 | 172.4 | 175.9 | 303.9 | 193.5 |

host_clk still misses 200 MHz on every seed, and the table does not show a clear
gain. The figure of one seed moves by more than 20 MHz between netlists that differ
in a few LUTs. Five intermediate netlists of this change gave 172.3 to 199.2 MHz,
with lowest seeds of 176.6, 184.8, 183.2, 178.5 and 172.3 MHz (the first two with a
later state of the common sources). What the change does show is where the limit
sits. None of the paths that limited c4a8f17 (the stage load enable, the return
queue address, the drain level, the replay buffer and frame table reads) is the
worst path on any seed of the last netlist:

| Seed | Worst path after the change | ns |
|---|---|---|
| 1 | transmitter `state` through the skip and the prefetch reset into the prefetch read pointer | 5.35 |
| 2 | intake `mover[0]` lookup (`match`) through the offer into `offer_entry` | 6.01 |
| 3 | intake `mover[0]` lookup (`match`) through the offer into `ready` | 5.68 |
| 4 | transmitter prefetch write pointer through `wr_valid` into `head_waiting` | 5.69 |

On the intermediate netlists the worst paths were of the same kinds: the intake's
lookup and choice (`slot_free` and `go` into `entry_valid` and the operation
registers, 5.2 to 5.6 ns), the drain input (`drain_position` through `drain_write`,
5.4 to 5.5 ns), and the transmitter's CRC (`pick_word` into `middle_crc`, 5.3 to 5.7
ns) and prefetch. The intake lookup and the transmitter are not changed here.

From the seed 1 logs, the link grows from 6,260 to 6,471 LUT4s and falls from 4,940
to 4,905 flops and from 15 to 14 EBRs. The LUTs go to the half select of the replay
buffer (72), the distributed frame table and its read multiplexer, and the copies.

### Checks added

Each new simulation check fired on a planted fault in a scratch copy of `rtl/`
under `build/tb_link_unit/<fault>/`, built with `LINK_UNIT_RTL_DIR` as above:

| Fault | Change | Target | Outcome |
|---|---|---|---|
| fault_stage_load | `link_replay.sv`, the stage loads take `!stage_valid_next` alone | test-link-frames | fail: "the registered ready or stage load differs from the framer state" at 1.18 us, just after the link came up |
| fault_room | `link_replay.sv`, the body reserve added to the release pointer is `REPLAY_WORDS - 3` | test-link-frames | fail: "a room flag differs from the words held" at 238.4 us (the flags differ only at 1,020 words held) |
| fault_read_after | `link_return.sv`, `copy_read_after` reset to 0 in place of 1 | test-link-lanes | fail: "read address copies differ from the head's flops" at 347 ns |
| fault_queue_any | `link_intake.sv`, `queue_any` stays set when the last word leaves the queue | test-link-intake | fail: "the drain queue's flag disagrees with its level" at 937.9 us |

### Not checked

- The full-design routes were not run with this change, so the seeds of the routed
  design are not known. Only the out-of-context link was placed and routed, and the
  full design was synthesized but not packed.
- The WAN variant was not run. Its host link netlist was the same as the storage
  variant's before.

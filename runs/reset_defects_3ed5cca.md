# Reset defects and the SACK bound behind a full-size frame, 3ed5cca

Six defects were seen at the pins with legal input: drains corrupted by a host_clk
reset, records one frame off after an eng_clk reset, the tail of a host control frame
sent after a tx_clk reset, a frame taken from the middle of another after a receive
reset, a control frame sent without end after an eng_clk reset, and the 2 us SACK bound
missed behind a full-size frame. We wrote a top-level scenario for each from the
specification, ran it on 5a00722 (the design before the mends) and on 3ed5cca, in both
variants. Commands: `make -f tb/top/top_tb.mk VARIANT=v test-top-build` and
`python3 tb/top/run.py v build/tb_top/v SCENARIO`.

## Causes and fixes

- host_clk reset during a drain. The SDRAM unit's read side went back to the first
  word of the record in progress, while the intake kept the words it had already taken,
  so the record restarted inside itself. The reader now resumes at the first word not
  taken and keeps its record position. Only the power-on reset returns it to the queue
  start.
- tx_clk reset with a control frame crossing. The control queue took the rest of a
  frame after its hold as a new frame. It now drops words up to the next first word.
  Under an eng_clk reset the same hold emptied the queue under a frame on the wire.
  The transmitter now cuts that frame, and starts none while the hold lasts.
- eng_clk reset with frames in the engine. The summary reader kept its place past
  frames whose verdicts the reset lost, while the mover restarted at its committed
  frame. The port now counts frame verdicts (frame_verdict) and returns to the first
  frame without one.
- Receive reset in mid-frame. The MAC left reset in IDLE and took a 0xD5 payload byte
  as an SFD. It now leaves reset in DISCARD, which waits for RX_DV low.
- SACK bound. Summary fetches got only the store cycles that the mover left free. The
  port now raises summary_request while summary words are due, and the mover holds its
  reads of that port.

## Results

| Scenario | Variant | 5a00722 | 3ed5cca |
|---|---|---|---|
| reset_host_drain | storage | FAIL, REC_DRAIN of 127 words for length 512, 1,024 bytes missing on 4 connections | PASS |
| reset_host_drain | WAN | FAIL, 124 words for length 512 | PASS |
| reset_host_drain_mixed | storage / WAN | FAIL, REC_DRAIN of 131 / 128 words | PASS / PASS |
| reset_tx_control | storage / WAN | FAIL, bytes 14 to 46 of a 97-byte control frame sent as a frame | PASS / PASS |
| reset_eng_control | storage / WAN | FAIL, a frame of 70,088 bytes on port 0 (TX_EN high 561 us) | PASS / PASS |
| reset_rx_sfd | storage / WAN | FAIL, rx_bad_fcs 2, 2, 1 on ports 1, 4, 7 | PASS / PASS |
| reset_eng_reinstall | storage / WAN | FAIL, first new record of ports 2 and 7 with an old segment's seq | PASS / PASS |
| latency_behind_full | storage | FAIL, 2,297 to 2,337 ns | PASS, worst 473 ns |
| latency_behind_full | WAN | FAIL, 2,353 to 2,393 ns | PASS, worst 529 ns |
| latency_behind_full_busy | storage | FAIL, 8 of 32 at 2,279 to 2,343 ns | PASS, worst 880 ns |
| latency_behind_full_busy | WAN | FAIL, 8 of 32 at 2,335 to 2,399 ns | PASS, worst 936 ns |

reset_eng_control was run on 3ed5cca with the transmitter and port unit of 5a00722
for its failing column. The receive MAC change is in 35ac917. On 3ed5cca all 41 CI
scenarios pass in both variants and the 17 storage plants are caught
(`make -f tb/top/top_tb.mk test-top-ci`). full_rate, full_rate_small and
full_rate_drains (and full_rate_holes in WAN) refuse nothing in either variant. The
mover is busy 315,301 of 486,000 cycles in full_rate (313,720 before).

New checks and their failing input:

| Check | Seen to fail on |
|---|---|
| stream_bytes (well-formed records, every byte once and unchanged) | 5a00722, plant stream |
| host control frames (no piece, in order) | 5a00722, plant control |
| frame length and end on TXD | 5a00722 (reset_eng_control) |
| counters with frames cut by receive resets left out | 5a00722 (reset_rx_sfd) |
| frame_records (each record from its own frame) | 5a00722, plant own_frame |

## Out of context

One to three seeds each, nextpnr-ecp5 --out-of-context --placer static:

| Unit | Clock | Before | After | Target |
|---|---|---|---|---|
| port unit | eng_clk | 167.9, 153.0 | 147.5, 141.6 | 120 |
| mover | clk | 128.0, 131.5 | 132.2, 137.3 | 120 |
| sdram_unit | host_clk | 237 | 281 | 200 |
| host_link | host_clk | 165.5 | 174.5 | 200 |

The port unit's limit is the tail queue into the summary words' clock enable, which
was there before. host_link misses 200 MHz as before (known issues).

## Not checked

- Each reset scenario has one to forty trials, and only 2 of the 40 tx_clk trials
  cut a frame on 5a00722. A sweep of reset_eng_reinstall over twelve eng_clk phases
  (outside CI) built every record from its own frame, but two phases failed the
  testbench rule against verdict_valid and ack_valid in the reset's first cycle, as
  5a00722 does.
- No scenario combines a host_clk and an eng_clk reset during a drain (a link state
  clear).
- The Murphi models were not rerun.

# Host link, movers and SDRAM unit, LUT reduction

The shell units were well above their LUT estimates, so we looked for logic that
they keep without need. Each unit was synthesized alone in the storage variant, and
its LUT sites were summed by hierarchy and by net name with `tools/unit_usage.py`.
A LUT site here is a LUT4, two for a CCU2C and four for a TRELLIS_DPR16X4, counted
from the yosys netlist. Out of context, nextpnr counts six for a distributed RAM
cell, so its totals are higher.

## Results

Storage variant, each unit synthesized alone, before (the committed RTL) and after:

| Unit | LUT sites before | after | FFs before | after | EBR before | after |
|---|---|---|---|---|---|---|
| host_link | 7,041 | 5,832 | 4,438 | 4,411 | 4 | 6 |
| of which record intake | 2,598 | 2,291 | 1,877 | 1,877 | 0 | 0 |
| of which return link layer | 2,043 | 1,313 | 963 | 933 | 0 | 2 |
| of which return lanes | 562 | 400 | 282 | 286 | 0 | 0 |
| of which framer and replay | 294 | 295 | 204 | 204 | 4 | 4 |
| mover (one of two) | 1,794 | 1,699 | 962 | 811 | 2 | 2 |
| sdram_unit | 3,177 | 3,177 | 2,377 | 2,377 | 4 | 4 |

The other parts of the host link (transmitter, lane crossing) moved by ten sites or
less. The host link and the two movers together save 1,399 LUT sites and 329 flops,
and use two more EBRs in each variant. The Block RAM table of the specification does
not list the return queue yet. The register bus was not changed.

In the WAN variant (`-DTOE_WAN`, same flow) the changed host link gives the same
cell counts as in the storage variant, as the committed one did, and the mover goes
from 1,800 to 1,693 LUT sites and from 964 to 813 flops.

Commands, for the figures above (`build/shell` is scratch):

```
make -f rtl/link/link.mk build/shell/final-link/host_link-netlist.json LINK_OUT=build/shell/final-link
make -f rtl/mem/mem.mk build/shell/final-mem/mover-netlist.json MEM_OUT=build/shell/final-mem
python3 tools/unit_usage.py build/shell/final-link/host_link-netlist.json --depth 1
```

The "before" netlists came from the same commands on the committed sources.

## Changes

| Change | Unit | LUT sites saved | Flops | EBR |
|---|---|---|---|---|
| Return receive queue, 128 x 42 bits, in block RAM instead of distributed RAM | host_link | 616 | +1 | +2 |
| Abort word data cleared in the framer instead of on both mover inputs | host_link | 106 in the intake alone | 0 | 0 |
| Tracker drain counts updated by one adder instead of an incrementer and a decrementer | host_link | 193 in the intake alone | 0 | 0 |
| Control-frame accumulator narrowed from 16 to 12 bytes | host_link | 129 | -32 | 0 |
| Return symbols taken at a nibble-aligned time, 4-way instead of 16-way select | host_link | 180 | +4 | 0 |
| Output count kept as a down-counter, word counts narrowed from 12 to 9 bits | mover | 27 | -14 | 0 |
| Verdict queue placed as two 512 x 36 EBRs instead of inferred | mover | 68 | -137 | 0 |

The two intake changes save 284 sites together in the host link. The other host
link rows were each measured against the netlist without them, and the return
queue row is what remains of the unit's total. It therefore carries the mapping
noise of about 20 sites that its last form showed in the intake, which that step
did not change.

- **Return queue.** The 5,376-bit receive queue of the return link layer took 598
  sites in distributed RAM. It is now a `mem_ram` of two PDPW16KD, of which 128
  words of 42 bits are used, since 42 bits do not fit one EBR. The EBRs read the
  entry at the read pointer every cycle without their output register, and the head
  register is loaded straight from their output under the same condition as before,
  taken from a registered flag. The head therefore changes in the same cycle as
  before, except that an empty head fills a cycle later when the queue has just
  become non-empty. This relies on head loads never coming in consecutive cycles,
  which a simulation check in `link_return` reports. Two earlier forms were
  dropped. Reading the EBR only when the head was taken put a five-LUT path from the
  unpacker state into the EBR clock enable, which became the worst `host_clk` path on
  seed 1 (163.9 MHz). Loading the head in the EBR output register needed an enable
  port on `mem_ram`, and with that port the unchanged SDRAM unit mapped to 26 more
  LUT4s.
- **Abort words.** A mover record cut off by an `eng_clk` reset was closed with an
  abort word whose 64 data bits were forced to zero at both mover inputs. The framer
  now clears them when it writes the word into the replay buffer, where a 2:1
  multiplexer per bit already sits. The replay buffer receives the same words as
  before. No CI scenario produces an abort word (every run reports 0 aborted), so this
  change was compared with the committed intake in a separate testbench (below).
- **Tracker counts.** Each of the 16 entries counted its open drains with an
  incrementer, a decrementer and a multiplexer (96 CCU2C in all). One adder of +1 or
  -1 per entry gives the same count.
- **Accumulator.** Control bytes are loaded only while fewer than eight are held
  (the unpacker emits a word first), so a load shifts by at most seven bytes and the
  upper four bytes of the accumulator were always zero. A simulation check in
  `link_return` reports a load with eight or more bytes held.
- **Return symbols.** Each return lane picked its 16-bit symbol from a 32-bit
  history with a 16-way multiplexer by the offset found in training (88 sites a
  lane). The history moves by a nibble a cycle, so a lane now takes its symbol as
  many cycles after the strobe as the offset holds whole nibbles and selects only
  among four bit positions. All lanes hold the symbol in the fourth cycle after the
  strobe, so every return word reaches the link layer three `host_clk` cycles
  (20 ns) later than before. The lane training (delay taps and word phase) does not
  use the words, and the link handshake sees the host's training words that much
  later.
- **Mover counts.** `out_index` counted up against `plan_outputs`, and every use
  subtracted the two. A down-counter of the words still to produce, with a flag for
  the first word, replaces both. A move has at most 2,047 bytes and 257 output words,
  so the counts need 9 bits and not 12. The word count is still summed in 12 bits.
  The read count adds the skipped first read inside the same sum, since with the
  narrower counts alone seed 1 fell from 128.0 to 124.1 MHz on this path (plan
  arithmetic into `reads_left`).
- **Verdict queue.** Yosys mapped the 512 x 72 verdict queue onto two DP16KD with
  62 LUT multiplexers behind them and 135 flops for its output. It is now a
  `mem_ram`, which places two PDPW16KD of 512 x 36, with the new parameter
  `OUTPUT_REGISTER` off, so the read latency stays one cycle and the EBR count two.

Three more changes were tried and dropped, because synthesis gave more LUTs:
- the record intake reading its header words through a one-hot select instead of
  copying them in the preparing cycle (13 LUT4 more, 125 flops fewer),
- the drain lookup comparing both tracker partitions before selecting (30 LUT4 more),
- the drain end address in the mover summed from a narrow offset (14 LUT4 more).

## Out-of-context timing

The host link was placed and routed on seeds 1 to 4 and the mover on seeds 1 and 2,
two runs side by side, with the commands of the unit records:

```
make -f rtl/link/link.mk build/shell/final-link/host_link-seed1.json LINK_OUT=build/shell/final-link LINK_SEED=1
make -f rtl/mem/mem.mk build/shell/final-mem/mover-seed1.json MEM_OUT=build/shell/final-mem MEM_SEED=1
```

Seeds 3 and 4 of the host link called the same nextpnr command by hand. The
"before" figures are those recorded for the committed RTL. Seed 1 of the committed
mover was routed again and gave 128.02 MHz, as recorded. All figures are MHz.

| Clock | Constraint | Seed 1 before | after | Seed 2 before | after | Seed 3 before | after | Seed 4 before | after |
|---|---|---|---|---|---|---|---|---|---|
| `host_clk` | 200 | 175.8 | 181.4 | 178.1 | 185.3 | 176.9 | 174.9 | 182.8 | 180.9 |
| `host_clk_l` | 200 | 313.9 | 290.9 | 281.0 | 321.5 | 298.4 | 283.2 | 296.9 | 297.6 |
| host_link `eng_clk` | 120 | 195.5 | 190.1 | 180.0 | 186.7 | 201.7 | 174.2 | 202.9 | 171.4 |
| mover `clk` | 120 | 128.0 | 133.0 | 131.5 | 135.4 | | | | |

`host_clk` still misses 200 MHz, as before. It is faster on seeds 1 and 2, slower
on seeds 3 and 4, and its mean over the four seeds goes from 178.4 to 180.6 MHz, but
its slowest seed drops from 175.8 to 174.9 MHz. The worst paths are in logic that
was not changed: on seeds 1, 2 and 4 the write-side full check of the credit or
control crossing, on seed 3 the free-entry search of the record intake's tracker
(72% routing). The
return queue path from the EBR output into the head register is not the worst path
on any seed.

The `eng_clk` side of the host link is slower on three seeds, and its slowest seed
drops from 180.0 to 171.4 MHz, 43% above its constraint. Its logic was changed only
where the abort word is formed, which removed a multiplexer from the data path and
left the valid and ready logic as it was. On an earlier netlist of this work the
worst `eng_clk` path (seed 2, 167.5 MHz) was that unchanged logic, the write-side
full check of a record crossing into the enable of its write pointer, with 4.39 ns
of its 5.97 ns in routing.

So the host link does not keep its recorded timing on every seed. The slowest
`host_clk` seed is 0.5% below the record and the slowest `eng_clk` seed 5% below,
both on paths we did not change. `host_clk_l`, which holds only the unchanged
left-lane crossing, meets 200 MHz on every seed (slowest 283.2 against 281.0). The
mover is faster on both seeds.

An earlier form of the return queue, with the head in the EBR output register,
gave `host_clk` 188.9, 181.4, 182.1 and 179.8 MHz on seeds 1 to 4 (slowest 179.8)
and `eng_clk` 194.8, 167.5, 188.4 and 188.8 MHz. It was dropped for the enable port
it needed on `mem_ram` (see above).

## Verification

- Top-level testbench, the 20 CI scenarios of `tb/top/top_tb.mk`, both variants,
  after the last change: all 20 pass in each variant. No run reports an RTL error
  message, and none produces an abort word. Commands:

  ```
  make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_BUILD=$PWD/build/tb_shell/storage test-top-build
  python3 tb/top/run.py storage build/tb_shell/storage smoke out_of_order ... control_frames
  ```

  and the same with `wan`. Earlier builds with part of the changes passed as well,
  except `reset_eng` in the first one, which failed as its known-issue entry
  describes (engine walk missing) and passed in the later builds, after engine
  RTL changes that are not part of this work.
- Verilator lint of the whole design (`-Wall`, as `make lint`) gives the same
  warnings before and after.
- The SDRAM unit synthesizes to the same cell counts with the changed `mem_ram`.
- The record intake and framer were compared with their committed versions in a
  development testbench that is not in the repository. Both pairs took the same
  random records from two movers and the drain path, with 400 `eng_clk` resets of
  1 to 20 cycles at random points, and their replay buffer writes and ready outputs
  were compared every cycle. The run wrote 31,180 words (7,098 records, 88 abort
  words) with no difference. The same run with the framer's clearing of abort data
  removed reported differences from the first abort word on.
- The two new checks in `link_return` were each seen to fail. In a copy of the RTL
  in which the unpacker also loads control bytes with eight held and the head is
  loaded in every deciding cycle, `control_frames` printed the held-bytes message 17
  times and the consecutive-load message 195 times in `sim.log`, and failed on its
  output. The testbench itself does not count RTL error messages, so a check is seen
  only in the log. No message appears in the logs of the runs above. This copy was
  made from the earlier form of the return queue, with the same check code.

## Not changed or not checked

- **SDRAM unit.** Its LUT sites are in the read-return byte shifter (about 350),
  the drain-table updates (4 entries of 48 bits with their adders, about 360), the
  write-order checks (about 400 over four table entries) and the burst planner. Each
  is used at its full width. Sharing the table adders would add a 4:1 multiplexer
  of the same cost, and narrowing the 16-bit write stamps would bound how many
  writes may pass a waiting drain, which nothing in the design limits.
- **Return queue in one EBR.** Keeping 36 bits in one EBR and the other 5 in
  distributed RAM would save the second EBR for about 110 LUT sites.
- **Replay frame table** (64 x 11 bits, 87 sites) and the two record crossings of
  the intake (16 x 67 bits, 158 sites each) stay in distributed RAM, since each
  would need one or two EBRs for a small saving.
- **Figures at the top level.** We did not synthesize the whole design. It flattens
  the units, so its count by unit differs from the figures above.

## Second cut: register bus and port counters

After the first cut the storage variant still packed to about 68,900 LUT4 sites, so
we went through the register bus, which the first cut had left alone, and the port
event counters that feed it. The other shell units were looked at again (below) and
not changed. Figures are LUT sites and flops as counted by `tools/unit_usage.py`,
with the same flow as above, before (the committed RTL) and after.

### Results

Each unit synthesized alone:

| Unit | Variant | LUT sites before | after | FFs before | after | EBR before | after |
|---|---|---|---|---|---|---|---|
| reg_bus | storage | 2,994 | 1,998 | 2,852 | 2,159 | 0 | 2 |
| reg_bus | WAN | 4,402 | 3,294 | 3,620 | 2,951 | 0 | 2 |
| one port event counter, low nine bits loaded | both | 43 | 21 | 46 | 24 | 0 | 0 |

There are 40 port event counters, so the ports lose about 880 LUT sites and 880
flops in both variants once the upper bits of their counts have no load. The
counter row comes from one `port_event_count` synthesized under a wrapper that
uses either all 32 bits or only bits 8:0 of its count (16 against 5 CCU2C).

This time we also synthesized the whole storage design, before and after the
changes of all but the last row below, with the synthesis step of `make synth`
(`flow/synth.tcl`, run name `full-storage`, output in scratch folders). The whole design goes from 65,085 to 63,218 LUT sites (1,867
fewer), from 54,417 to 52,844 flops (1,573 fewer, which is the unit figures exactly:
693 in the register bus and 880 in the ports) and from 178 to 180 EBRs. In the cells
of the stat report, LUT4 go from 48,199 to 47,152, CCU2C from 5,351 to 4,909 and
DPR16X4 from 1,546 to 1,562. Counted as nextpnr counts a distributed RAM, the fill
falls by 1,835 LUT4. The design is flattened, and a LUT is counted under the
shortest net name it drives, so the count by hierarchy is not reliable here. Ports,
register bus and top together go from 32,154 to 30,705, but the host link, whose
RTL did not change, goes from 6,981 to 6,650 and the clock unit from 133 to 54,
while the engines and SDRAM unit move by less than 20 each. The totals are the
figures to use. The WAN variant was not synthesized whole.

Commands (`build/shell3` is scratch):

```
make -f rtl/link/link.mk build/shell3/s/reg_bus-netlist.json LINK_OUT=build/shell3/s
make -f rtl/link/link.mk build/shell3/w/reg_bus-netlist.json LINK_OUT=build/shell3/w LINK_VARIANT=wan
python3 tools/unit_usage.py build/shell3/s/reg_bus-netlist.json
```

### Changes

Each row was measured on the register bus alone in the storage variant, against
the step before it.

| Change | LUT sites saved | Flops | EBR |
|---|---|---|---|
| Held words read through a registered one-hot select and an AND-OR tree | 300 | -26 | 0 |
| MAC and event staging words read from a distributed-RAM copy | 370 | +27 | 0 |
| Port counter totals and snapshot kept in block RAM, nine bits from each port | 135, and about 880 in the ports | -769, and about 880 in the ports | +2 |
| One count for all software reset pulses | 145 | -47 | 0 |
| Timing repairs of the above (walk sum over two cycles, write region flag, counter word register) | 29 | +122 | 0 |
| MAC and event write enables taken from the write region flag | 17 | 0 | 0 |

In the WAN variant the first two rows save 368 and 365 sites and the whole change
1,108, since the 32 interval words of its debug read result are read through the
same tree.

- **Read multiplexer.** The counter snapshot, ECC counts, queue levels and debug
  read result were read by address through multiplexers of up to 40 words a bit.
  Their one-hot select is now registered from the address, and each word enters an
  AND-OR tree, so a LUT takes two words. The live words (id, status, reset,
  snapshot count, event_go, read_state) are still formed from the address into a
  register, as before. A read word still holds the register as it was two cycles
  before it is loaded, except the debug read result, which is now sampled one
  cycle later. It changes only when a debug read completes, which the host itself
  starts.
- **Written words.** The MAC and event staging words must stay in flops, since the
  ports and the event multiplexers take them in parallel. A copy of each written
  word goes into a 32 x 32 distributed RAM (16 DPR16X4), which the read takes as
  one word. A valid bit a word, cleared by reset, makes a word read zero until it
  has been written since the last reset, as the flops do. The write region is
  decided when the write address is loaded.
- **Counters.** The 40 port counters of 32 bits were copied into 1,280 snapshot
  flops and read through a 40-word multiplexer. The register bus now keeps their
  totals itself in a 64 x 32 block RAM and takes only bits 8:0 of each port
  counter. The measurement above let synthesis trim the rest of the counter in
  the port; the committed `port_event_count` is nine bits wide itself. A walk visits
  one counter a cycle, reads its total and adds the distance its low bits moved
  since the last visit. A `port_event_count` steps by at most 7 a cycle and is
  visited every 40 cycles, so 280 steps cannot wrap nine bits. A snapshot captures
  the low bits of all 40 counters in its cycle (360 flops) and marks them due. The
  walk writes each due word into a second 64 x 32 block RAM from its last total
  and the captured bits, which gives the count at the snapshot cycle, by 42 cycles
  after the snapshot. The first counter word of a read is taken from that RAM at
  least 45 cycles after the snapshot, since eight SCK edges at 15 MHz are 48
  eng_clk cycles and the RAM is read three cycles before the word is loaded. After
  an eng_clk reset a counter's first visit takes its low bits as the whole count,
  which is exact because the port counter restarted from zero within the last 40
  cycles. The walk and the due flags are not reset, so a reset during a snapshot
  neither loses a word nor stretches a gap between visits.
- **Reset pulses.** Each of the 13 reset bits had its own five-bit count. Two
  writes of the reset register are at least 16 cycles apart (a word is eight SCK
  edges, at least two cycles each), so a write finds the pulses of the last write
  in their final cycle at the latest. One count and a register of the bits
  written give the same pulses. A simulation check reports a write that comes
  while the count is above one.
- **Timing repairs.** The first netlist of these changes routed at 134.2 MHz on
  seed 1, with the snapshot RAM output (4.26 ns after the clock) merged four LUTs
  deep into the read tree. The snapshot word now passes one more register before
  the read word. It holds still from the end of the walk to the next snapshot,
  and the address for at least four cycles before its word is loaded, so this
  shows at no port. Forcing the word into the last LUT with `keep` instead cost
  157 sites in the WAN variant. The walk sum was split over two cycles, and the
  write region flag removed a five-LUT path into the enables of the valid bits.

The three simulation checks in `reg_bus` (a snapshot before the last one is
written, a counter word read while the snapshot is written, and a reset write
while pulses run) and the counter comparison of the new testbench were each seen
to fail on a bad input (section Verification).

EBRs: the storage variant goes from 178 to 180 of 208 and the WAN variant from
118 to 120. The Block RAM table of the specification lists them.

### Out-of-context timing

The register bus alone, storage variant, seeds 1 and 2 side by side, with the
command of the unit record:

```
make -f rtl/link/link.mk build/shell3/s/reg_bus-seed1.json LINK_OUT=build/shell3/s LINK_SEED=1
```

| Clock | Constraint | Seed 1 before | after | Seed 2 before | after |
|---|---|---|---|---|---|
| reg_bus `clk` | 120 | 170.4 | 179.9 | 151.5 | 187.3 |

The "before" figures are those of the unit record, which were not routed again.
In the WAN variant (`LINK_VARIANT=wan`) the final register bus reaches 181.4 MHz on
seed 1, against 146.7 MHz recorded, and 174.5 MHz on seed 2, which has no record.

The storage runs on the way there, seeds 1 and 2, in MHz:

| Form | Seed 1 | Seed 2 | Worst path on seed 1 |
|---|---|---|---|
| first netlist | 134.2 | 139.8 | snapshot RAM output, four LUTs deep in the read tree |
| snapshot word kept in the last LUT | 167.3 | 156.7 | walk sum into the total RAM write data |
| walk sum over two cycles | 168.3 | 178.9 | write address decode into the valid-bit enables, five LUTs |
| write region flag | 181.0 | 177.0 | |
| counter word register instead of `keep` | 176.8 | 191.4 | |
| write enables from the write region flag (final) | 179.9 | 187.3 | |

### Verification

- New testbench of the register bus alone, `make test-regs` (`tb/regs/`). It drives
  the 40 counter inputs from 32-bit model counters that step by 0 to 7 a cycle, in
  bursts at the full 6 to 7 a cycle and quiet spells, and takes 120 snapshots with
  every counter read back through the QSPI master model and compared with the
  model counters of the snapshot cycle. It also writes and reads back MAC and
  event words, checks `local_mac`, resets eng_clk every few rounds, and measures
  every software reset pulse (16 cycles). Result: `PASS: 4800 counter words, 181
  reset pulses, 0 errors, last snapshot of rx_frames 0 122511`. Between eng_clk
  resets the counts pass 100,000, so the low bits wrap hundreds of times.
- Seen to fail, on copies made in the scratch folder: with the snapshot word
  summed from the live instead of the captured bits, 4,341 errors; with the step
  taken in eight bits instead of nine, 4,560 errors (the full-rate bursts move 280
  a round); built with `TB_FAST_SCK` (SCK at 45 MHz, outside the specification),
  the stale-word check stops the run at the first counter read after a snapshot;
  with `snapshot_due` forced to all ones at a second snapshot, and with the reset
  count forced to 9 at a reset write, the two other checks stop the run.
- Top-level testbench, the 20 CI scenarios, both variants, on the final RTL: 20
  passed in each, no `reg_bus` message in any `sim.log`. The counters read at the
  end of a run are compared with the counters in the ports. No CI scenario counts
  past 50, so the top level does not reach the wrap of the nine bits, which the
  unit testbench covers. Command, with the RTL copied to a scratch folder:

  ```
  make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_JOBS=2 TOP_TB_RTL_DIR=<copy>/rtl TOP_TB_BUILD=<build> test-top-build
  python3 tb/top/run.py storage <build> smoke out_of_order ... control_frames
  ```

- `make lint VARIANT=storage`: no errors and the same warning counts as before
  (10 UNUSEDSIGNAL, 5 TIMESCALEMOD, 4 PINCONNECTEMPTY, 1 PROCASSINIT,
  1 SYNCASYNCNET). `make lint VARIANT=wan` gives the same list as before, with 11
  UNUSEDSIGNAL.
- `make test-link-fifo`: `PASS: 20000 words in order`, as before (the host link
  was not changed).

### Looked at and not changed

- **Debug read result.** In the WAN variant the result of a debug read is 1,152
  bits, loaded through a 2:1 group multiplexer (1,152 LUTs) and read through the
  tree (about 770 at two words a LUT). Keeping a copy a group would drop the multiplexer but add 1,152
  flops and 36 words to the tree, about 380 sites saved for 1,152 flops, with the
  WAN variant at 83% of its flops. We left it.
- **Walk inputs.** The live and captured low bits are picked by two 40-word AND-OR
  trees of nine bits (about 490 sites). Fewer bits would need a faster walk, and
  a shift register of the captured bits costs a LUT a bit.
- **Counters in the ports.** The port counters keep their nine-bit adders and
  gray crossings. Counting in the register bus straight from the crossings would
  save those as well, but needs a change of the port unit, which this cut left
  alone.
- **Host link, SDRAM unit and movers.** We found nothing new that keeps the ports
  cycle-exact without lengthening a `host_clk` path, which still misses 200 MHz.
  The intake's largest parts are the per-source lookups (about 400 sites), the
  header copy (230) and three 32-bit end sums (96 sites and 96 flops). A single
  sum after the choice would put a multiplexer and a 32-bit carry chain into one
  `host_clk` cycle. The transmitter's 72-bit CRC (about 650 sites) and the return
  layer's 48-bit CRC are XOR networks at full width. In the SDRAM unit the drain
  table and the read-return shifter are as described above.

## Third cut: host link

The host link still took about 6,600 LUT sites in the whole storage design, so we
went through its parts once more. The method is that of the first cut: the unit is
synthesized alone in the storage variant and counted with `tools/unit_usage.py`,
and a part we changed is also synthesized alone as top module, which keeps the
mapping noise of the rest of the unit out of its figure.

### Results

The host link alone, storage variant, before (the committed RTL) and after, by the
first level of hierarchy:

| Part | LUT sites before | after | FFs before | after |
|---|---|---|---|---|
| record intake (`intake`) | 2,543 | 2,388 | 2,123 | 1,983 |
| return link layer (`return_layer`) | 1,307 | 1,189 | 932 | 933 |
| transmitter (`transmit`) | 1,196 | 1,235 | 456 | 392 |
| return lanes (`lanes_rx`) | 398 | 343 | 286 | 313 |
| framer and replay (`replay`) | 295 | 210 | 204 | 193 |
| forward lanes (`lanes_tx`) | 41 | 41 | 183 | 183 |
| host_link itself and status crossings | 298 | 297 | 463 | 462 |
| host_link | 6,078 | 5,703 | 4,647 | 4,459 |

A LUT is counted under the shortest net name it drives. The CRC of the forward ACK
word was driven from `return_expect` and `return_limit`, so its LUTs were counted
in the return link layer, whose RTL did not change. Its fall of 118 sites belongs
to the transmitter change, and the transmitter's own rise is the wider pick
register that replaces it. The block RAMs go from 4 DP16KD and 6 PDPW16KD to 5
DP16KD and 6 PDPW16KD. The distributed RAMs go from 114 to 102 TRELLIS_DPR16X4.
nextpnr counts 5,907 LUT4 for the changed unit out of context (seed 1).

The changed parts synthesized alone as top module:

| Part | LUT sites before | after | FFs before | after |
|---|---|---|---|---|
| `link_intake` | 2,570 | 2,450 | 2,192 | 2,052 |
| `link_transmit` | 1,305 | 1,215 | 586 | 522 |
| `link_lanes_rx` | 406 | 341 | 336 | 363 |
| `link_replay` | 338 | 254 | 314 | 303 |

Commands (`build/lut` is scratch; the parts alone used the same yosys script with
`--top` and `-top` set to the part):

```
make -f rtl/link/link.mk build/lut/after3/host_link-netlist.json LINK_OUT=build/lut/after3
python3 tools/unit_usage.py build/lut/after3/host_link-netlist.json --depth 1
```

In the WAN variant (`LINK_VARIANT=wan`) the changed host link gives the same cell
counts. The committed one was not synthesized in the WAN variant for this cut.
With the frame table, the storage variant uses 181 of 208 block RAMs and the WAN
variant 121. The Block RAM table of the specification does not list the frame
table yet.

### Changes

| Change | Part | LUT sites saved | Flops | EBR |
|---|---|---|---|---|
| Record crossings end in an output register that reads its spare word again from the queue, instead of a skid register behind the queue | intake | 120 | -140 | 0 |
| Frame table of the replay buffer in a block RAM | replay | 84 | -11 | +1 |
| ACK words take the CRC path of frame words | transmit | 90 | -64 | 0 |
| Return symbols gathered a nibble a cycle at the bit offset | lanes_rx | 65 | +27 | 0 |

Each row is taken from the part synthesized alone.

- **Record crossings.** Each mover's crossing ended in an eight-word queue in
  distributed RAM, followed in the intake by a skid register of 67 bits with its
  2:1 multiplexer. The crossing now ends in an output register that behaves as
  that skid register, but the spare word is read again from the queue, one place
  behind the read pointer. The fetch limit keeps the queue at six words or fewer,
  so that place is never written while the spare is held, and only the 3-bit read
  address steps back by one. The queue, its pops and so the released pointer
  change in the same cycles as before, so `record_ready` is unchanged as well. The
  drain path keeps its skid register.
- **Frame table.** The 64 x 11 table of frame ends was read into a register, so it
  maps onto one DP16KD without changing its timing. An acknowledgment reads the end
  of a frame already sent, and fewer than 64 frames are open, so the read never
  meets the write of its own address. The RAM is therefore marked `no_rw_check`,
  without which yosys added 29 flops and 13 LUT sites of collision logic.
- **ACK words.** The forward ACK word had its own CRC network, from `return_expect`
  and `return_limit` into a 72-bit register. The pick stage now loads the ACK word
  with a zero CRC field, the middle stage finds its CRC share like any other word,
  and the last stage fills the field from the preset and that share, as for a head
  word. An ACK word therefore carries the expected sequence number and the return
  limit of one `host_clk` cycle earlier than before (6.7 ns), the same age as in a
  head word. Both numbers only move forward, so the host sees the same values a
  cycle later.
  This is the one change that shows at a port of the unit (`link_tx_p`).
- **Return symbols.** Each lane picked its 16-bit symbol from the 32-bit history
  with a 4-way select by the low two bits of its offset. It now passes only the
  nibble at that bit position through the select each cycle and keeps the last
  three such nibbles, so the symbol is formed from the four newest ones. The words
  are those of before whenever the offset has been unchanged for the three cycles
  before the word is taken. The offset is set only in the phase search, and the
  lanes are aligned only after it has held over several strobes, so every valid
  word is the same. Words taken while the offset changes are never valid.

Tried and dropped:
- Searching the training patterns only at offsets 12 to 15 and taking the lower
  offsets from those results one to three cycles late (the history moves by a
  nibble a cycle) gave 52 LUT sites more and 36 flops more than the search at all
  sixteen offsets, which yosys already shares well.

### Out-of-context timing

Seeds 1 and 2, side by side, with the command of the unit record:

```
make -f rtl/link/link.mk build/lut/after3/host_link-seed1.json LINK_OUT=build/lut/after3 LINK_SEED=1
```

The "recorded" figures are those of the unit record, the "first cut" figures
those of the first cut above. The committed RTL was not routed again. All
figures are MHz.

| Clock | Constraint | Seed 1 recorded | first cut | after | Seed 2 recorded | first cut | after |
|---|---|---|---|---|---|---|---|
| `host_clk` | 200 | 175.8 | 181.4 | 185.7 | 178.1 | 185.3 | 186.6 |
| `host_clk_l` | 200 | 313.9 | 290.9 | 308.2 | 281.0 | 321.5 | 314.2 |
| `eng_clk` | 120 | 195.5 | 190.1 | 240.3 | 180.0 | 186.7 | 227.8 |

`host_clk` still misses 200 MHz, as before, and is faster than both earlier
records on both seeds. On seed 1 its worst path is the unchanged intake lookup,
from a registered compare through the free-entry check into `eligible_held`
(5.39 ns). On seed 2 it runs from the transmitter state through the format
decision into the pick register (5.36 ns), which now has the ACK word as a third
input. `eng_clk` is faster on both seeds. `host_clk_l`, which holds only the
unchanged left-lane crossing, is 1.8% below the unit record on seed 1 (308.2
against 313.9 MHz) and above it on seed 2, and meets 200 MHz on both. nextpnr
reports 5,907 LUT4 and 4,459 flops for the unit on both seeds, and 11 block RAMs.

### Verification

- `make test-link-fifo`: `PASS: 20000 words in order, FIFO full in 477 write
  cycles, reference matched, spare held 8734 cycles`. The record FIFO testbench
  now also runs the committed form of the crossing, kept as
  `tb/link/link_record_fifo_reference.sv` with a `link_skid` behind it, on the same
  inputs. It compares the read outputs in every `rd_clk` cycle and the write ready
  in every `wr_clk` cycle, and fails if the spare place is never used.
- Seen to fail, on copies in the scratch folder: with the read address not stepped
  back for the spare word, 1,719 read cycles differed and the run failed. With the
  fetch limit raised from six to nine words, the new check in `link_record_fifo`
  (a word arriving at a queue of seven or more) stopped the run at 33.5 us.
- Top-level testbench, the 20 CI scenarios, on the final RTL:
  `TOP_TB_JOBS=2 make test-top-variant VARIANT=storage` gave 20 passed, 0 failed,
  and `TOP_TB_JOBS=2 make test-top-variant VARIANT=wan` gave 20 passed, 0 failed. No `sim.log` holds an RTL error message. An
  earlier storage build with only the ACK change (and the dropped pattern search)
  passed all 20 as well.
- Ten storage scenarios (smoke, remove_reuse, credit_corrupted, stall_retrain,
  reset_host, reset_host_l, reset_tx, reset_rx, drift, control_frames) were also
  run on the committed RTL (`TOP_TB_RTL_DIR` set to a copy). The host model's
  summary line (frames accepted and duplicated, retrains, records by kind, bytes
  consumed) and the link status line are the same in every one of them, with
  and without the changes.
- `make lint VARIANT=storage`: no errors and the warning counts of the second cut
  (10 UNUSEDSIGNAL, 5 TIMESCALEMOD, 4 PINCONNECTEMPTY, 1 SYNCASYNCNET,
  1 PROCASSINIT).

What these runs do not show:
- The frame table and the ACK path have no unit testbench. They rest on the
  top-level scenarios, in which the host model checks every forward frame and ACK
  word.
- The CI scenarios never train the return lanes to an offset of 8 or more, so the
  symbol gathering is exercised only at the offsets the scenarios reach.
- The claim that no frame-table read meets its own write is argued above and not
  checked in simulation.

### Looked at and not changed

- **Intake lookups** (about 400 sites). Each mover compares its header with the
  eight entries of its own partition, and the drain path with the eight of the
  partition its connection selects. The compares are registered and already
  shared as far as the partitions allow.
- **Emission** (about 350 sites for the stage word and the output skid register).
  Merging the two header copies into one register, shifted on the first word,
  would move a multiplexer input from the stage word to the copy. We expect it to
  save the 64 flops and few LUTs, and did not try it.
- **Credit and control crossings** (152 bits x 16 words in distributed RAM). Their
  first-word fall-through read sets the timing at `credit_valid` and
  `control_valid`, so a block RAM would change those ports.
- **Control-byte accumulator** (about 230 sites). Loading five bytes at any of
  eight byte offsets needs a select of up to five bytes for each accumulator bit.
- **CRC networks.** The transmitter's word share (about 320 sites) and running CRC
  (about 300) and the return layer's word shares (about 250) and running CRC
  (about 170) are at full width.

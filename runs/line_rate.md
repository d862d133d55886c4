# Line rate at the MAC, storage variant

Every port refuses frames from about 50 us into line-rate traffic (full_rate and
full_rate_drains, both known misses). We measured each stage between the port FIFOs and the
host link in short line-rate runs and in the two full-length runs, and found that the
record path limits the design and the SDRAM write queue does not. The fix, a block-RAM
record crossing per mover, was first tried in copies of the RTL and is now committed
(rtl/link/link_record_fifo.sv, see Fix below). We also fixed the queue level outputs of
the SDRAM unit, which read thousands of words once a queue pointer wraps.

## How we measured

The testbench now counts each stage from the release of the traffic and writes the
figures as `rates` lines of `tb.txt`, once when the first dropped frame reaches the port
counters and once at the end. With `+rate_window=N` it also writes them every N us.

| Line | Figures |
|---|---|
| `rates ... mover G` | eng_clk cycles on a verdict, in STREAM and waiting for output credit, port FIFO reads, verdicts and ring verdicts, most verdicts queued, record and ring words moved and held, ring words held by a full write queue or by the other mover's entry, record headers waiting behind refused ring words, host_clk cycles the mover's next header waits behind another record |
| `rates ... queue` | write queue level summed over eng_clk cycles, and its highest value |
| `rates ... controller` | ACTIVE, PRECHARGE, WRITE, READ and REFRESH commands, IDLE cycles with a write entry waiting, entries executed, cycles with at least half the write queue waiting and the WRITE commands in them |
| `rates ... intake` | words taken by the framer, host_clk cycles the intake waits for a body word from a mover, cycles the replay buffer holds the framer |

The short cases were made in `build/tb_rate/cases` with the generator's functions of
`tests/cases/top/make_full_rate.py` and are not committed: rate_ooo is `full_rate(60, 100)`
(60 frames a port, 15% out of order) and rate_inorder is `scenario(...)` with the same
ports and no loss runs. Each was run with `tb/top/gen.py`, the testbench binary with
`+run=` and `tb/top/check.py`. The binaries were built with

    make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_BUILD=$PWD/build/tb_rate/NAME \
      [TOP_TB_RTL_DIR=COPY] test-top-build

Run name "base" is the RTL of commit e5b3c5f, and the testbench always held the counters
of this record. The copies "deep" and "ebr" replace the record crossing and are described
under Fix.

## The record path carries 90 M words/s at most

The intake streams the body of one record at a time, and a mover puts one word into its
16-word crossing per eng_clk cycle. The other mover stops once its crossing and header
stage are full. The intake therefore carries at most 90 M words/s, while eight ports of
full-size payload need 120.3 M words/s (the specification, section Host link rate). That
is 75% of line rate. In the run record Full-rate runs, storage variant, 60% and 70% of
line rate passed and 80% refused frames, which fits. The budget in the specification
counts the 150 MHz link but not the eng_clk rate of the stage ahead of it. The movers
themselves are not the limit: a full-size frame takes a mover 193 eng_clk cycles when
nothing holds it (rate_inorder, deep), 70% of its cycles at line rate.

The counters of rate_inorder at the first counted drop, at 241.6 us (61.6 us of traffic,
5,545 eng_clk and 9,242 host_clk cycles), show it:

| Stage | Mover 0 | Mover 1 |
|---|---|---|
| cycles on a verdict | 4,389 (79%) | 4,390 (79%) |
| verdicts planned | 14 | 13 |
| record words moved, cycles held by the record path | 2,441, 1,898 | 2,302, 2,045 |
| header waiting behind the other record, host_clk cycles | 3,413 (37%) | 3,638 (39%) |
| ring words, cycles held by the write queue | 0, 0 | 0, 0 |

The framer took 4,689 words in 9,242 host_clk cycles, 0.51 a cycle or 76 M words/s. The
intake waited on a mover for a body word in 2,544 of those cycles, and the replay buffer
held the framer in 50. About 20 frames a group had arrived while 14 were planned, and the
two-frame port FIFOs overflowed. rate_ooo gives nearly the same figures at its first drop, with
190 ring words in 7 entries, at most 117 words queued and no hold.

## The write queue holds only after the collapse

No mover waited on the write queue before the first drop in any run. The stimulus does
not resend a refused segment, so each refusal leaves a hole that never fills, and every
later segment of that connection goes to its ring until the ring is full. In full_rate
(base) one ring verdict came before the first drop and 112 after it, in bursts from the
connections that had lost a frame, and these bursts filled the write queue. The movers
then waited 11,648 and 11,813 eng_clk cycles on a full write queue and 7,239 and 7,320
on the other mover's entry. The 20,409 and 20,511 cycles of the block-RAM experiment in
that run record would fit this pattern if they also came after its first drops. Its logs
were not kept. It kept its drops because its read side delivered only two words in three
host_clk cycles (the run record Full-rate runs, storage variant, section A block-RAM
record crossing).

The other suspects are small:

- A host record waits behind ring words only through the mover's 8-word output FIFO.
  Its header waited 4 and 47 eng_clk cycles in full_rate (base), 32 and 55 with the deep
  crossing.
- The write queue is drained near SDRAM rate. While at least half of it waited, 79% of
  the SDRAM cycles carried a WRITE (36,977 of 46,753, full_rate base). Entries averaged
  27 words (54.6 WRITEs), so an entry took about 69 cycles, or about 14 beyond its data,
  reads and refreshes included. The SDRAM budget in the specification assumes 8, and
  with 14 the total rises from 81.0 to about 85 M of 125 M cycles a second, still below
  the usable 70%.

## Fix

Each mover's record crossing becomes a 512 x 72 block-RAM FIFO (two EBRs) whose read
side delivers one word every host_clk cycle. A mover then writes a whole record while
the intake streams the other mover's record at 150 MHz. It adds four EBRs, 178 of 208 in
the specification's Block RAM table, and a record buffer that the architecture's memory
plan did not have (it kept small crossings in distributed RAM). The specification,
section Host link rate, now gives the reason.

We tried it first in two copies of the RTL, kept in the build folder only:

- "deep", the distributed-RAM `async_fifo` of the crossing at `DEPTH_LOG2(9)`, which
  shows what the depth does but is no practical form at this size;
- "ebr", a FIFO of `mem_ram` with gray pointers that reads two words ahead into an
  8-word output queue, put in place of `async_fifo` in `link_intake`. Alone, yosys
  (`synth_ecp5 -nowidelut`) maps it to 2 PDPW16KD, 99 LUT4, 17 TRELLIS_DPR16X4, 30 CCU2C
  and 161 flip-flops. It was not placed or timed.

Both gave the same drops in every run below, and the ebr copy passes the twenty CI
scenarios of the storage variant. The deep runs of full_rate and full_rate_drains were
repeated on a copy that also holds the queue level fix below, with the same figures.

| Run | Frames dropped, ports 0 to 7 | Out of order | SDRAM over the run | Checks |
|---|---|---|---|---|
| rate_inorder, base | 2 2 3 3 3 3 3 3 | 0% | | drops |
| rate_inorder, deep and ebr | none | 0% | | pass but the 15% share (none planned) |
| rate_ooo, base | 13 13 13 13 10 11 11 11 | | | drops |
| rate_ooo, deep and ebr | none | | | pass |
| full_rate, base | 10 10 10 11 12 12 12 12 | 3.6% | 0.280 Gb/s | drops, share |
| full_rate, deep and ebr | one on port 7, at 3.29 ms | 15.2% | 2.228 Gb/s, 79.6% of 2.8 | one drop |
| full_rate_drains, deep and ebr | none | 15.0% | 2.237 Gb/s, 79.9% of 2.8 | pass |

With either crossing full_rate drained on all eight ports at once, and the longest ACK
latency was 924.7 ns (921.5 ns in full_rate_drains). On the committed crossing
full_rate_drains drops 10 10 10 11 12 12 13 13 frames (full-rate target below).

The one drop left in full_rate comes from the intake again. We ran full_rate (deep) with
`+rate_window=20`. In the 200 us before the drop the framer took 0.86 words a host_clk
cycle (129 M words/s), the intake waited on a mover for 12% of the cycles, mover 1 was
busy 86% of the time and held 3,615 eng_clk cycles by the record path, and no mover
waited on the write queue. Drain reads took 29% of the SDRAM cycles, because eight ports
were draining at once. Drain records then pass the intake besides the in-order records,
and each record pays the intake's gap after a choice (five cycles), its preparing cycle
and its header words. A block-RAM crossing alone may therefore leave a few drops at such
peaks. Choosing a mover record only once it is whole in its buffer, and a shorter gap,
are the next things to try.

The ebr form was then committed as `link_record_fifo` with a simulation check that a
fetched word never meets a full output queue, and its own testbench
(`make test-link-fifo`: 20,000 words on 90 and 150 MHz clocks with bursts and reader
stalls, checked word for word; with the fetch limit raised above the queue depth the
check fires). On that tree the twenty CI scenarios pass in both variants, and
`make full-rate VARIANT=storage` gives the ebr figures of the table above: full_rate
refuses one frame (port 7) and full_rate_drains passes every check.

## Queue levels

`write_level` and `read_level` were computed as a 12-bit difference of 10-bit pointers,
so after a pointer wrapped they read up to 3,584 instead of at most 512. The register
port shows both (the Interface document, register sdram_level). The difference is now
taken at the pointer width. The testbench fails a run when either level reads above 512.
The check failed on the committed RTL in rate_ooo (run name "levelfail", the new
testbench with a copy of the committed RTL):

    error 287413459 write_level reads 3253, the write queue holds 512 words
    error 501470788 read_level reads 3110, the read queue holds 512 words

## CI and what was not run

With the queue level fix and the new counters, the twenty CI scenarios pass in both
variants, on commit e5b3c5f and again on 72a8e5c:

    make -f tb/top/top_tb.mk VARIANT=storage TOP_TB_BUILD=$PWD/build/tb_rate/storage test-top-build
    python3 tb/top/run.py storage build/tb_rate/storage smoke out_of_order ... control_frames
    python3 tb/top/run.py --plants storage build/tb_rate/storage

and the same for wan. The ten checker plants were caught in the storage build, and the
Verilator lint of `rtl/files.f` gives the same 20 warnings as before. The full-rate
target, run on e5b3c5f,

    make full-rate VARIANT=storage FULL_RATE_BUILD=$PWD/build/tb_rate/full TOP_TB_JOBS=2

gives the figures of the run record Full-rate runs, storage variant, unchanged: full_rate
and full_rate_drains drop 10 to 13 frames a port and stay known misses, the 60% runs pass
and every plant of the full-rate checks is caught.

- The block-RAM record FIFO was simulated in the storage variant and synthesized alone,
  but not placed, timed or run in the WAN variant.
- The WAN variant was not run at line rate.
- `sdram_unit` was not synthesized or timed again after the queue level fix, which only
  narrows two subtractions.
- The short cases carry 60 frames a port, so their drains are few and short.
- The windows show which stage holds the movers, not the cause of each gap inside the
  intake.

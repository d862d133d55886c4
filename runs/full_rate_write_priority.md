# Full-rate runs with ring writes ahead of drain bursts

`make full-rate VARIANT=storage` and `VARIANT=wan` with `TOP_TB_JOBS=1`, each on a
snapshot of the working tree on bea12bc with the SDRAM unit change below and the
uncommitted changes of the other units as they stood at the time. The run of
c4a8f17 (runs/full_rate_c4a8f17.md) is the one before.

## Cause

On c4a8f17 the three refusals of full_rate_drains came while the SDRAM controller
alternated between write entries and drain bursts. Two ports wrote their rings at
line rate while four ports drained, and the write queue reached 512 words. The
stage counters of the storage run, from 880 us to the first refusal at 906 us, show
1,096 WRITE and 1,907 READ commands in 3,255 sdram_clk cycles, the bus 92% busy and
the writes getting about a third of it. In 10 us windows the writes stayed at 1.0 to
1.7 Gb/s from 860 to 930 us while the bursts took 2.0 to 2.7 Gb/s.

The alternation is by access, not by bytes. An entry carries at most 256 bytes and a
burst 512, so taking turns gives the writes about 1.06 Gb/s of the bus when both
wait, below the 1.9 Gb/s of two ports writing at line rate.

## Fix

`rtl/mem/sdram_unit.sv` now chooses writes first while 256 or more words wait in the
write queue, up to eight entries between two bursts, and takes turns below that
level. A write entry that waits for a drain by the ordering rule lets a burst go at
once, so no wait cycle can form. The first attempt lacked one detail. The next
entry's header reaches the head register only after the last data word of the entry
before, and its checks take 8 cycles, so a burst always started in that gap and the
turns went on as before. It still refused three frames (table below). The
controller now waits for the next entry in that gap while writes go first.

The specification's SDRAM section derives the figures: writes keep 2.41 Gb/s under
pressure, a ready burst waits at most 871 sdram_clk cycles (7.0 us), and the write
queue holds at most 368 words when writes start to go first. A simulation check in
the SDRAM unit stops the run when a burst waits longer. It was seen to fail once: with
the cap of eight entries taken out (`assign write_urgent = write_first;`) in a copy,
full_rate_drains in storage stopped at 869.161 us with `a burst waited more than 871
sdram_clk cycles to start`, and run.py reported FAIL (simulation exited with 1).

## Results

| Run | Variant | full_rate_drains refusals | Highest 100 us SDRAM rate, Gb/s | Average, Gb/s |
|---|---|---|---|---|
| c4a8f17 | storage | 3, from port 2 at 906.036 us | 3.494 | 2.26 |
| c4a8f17 | WAN | 3, the same | 3.494 | 2.26 |
| first attempt, gap not held | storage | 3, from port 0 at 930.636 us | 3.509 | 2.26 |
| first attempt, gap not held | WAN | 3, ports 0 to 2 | not kept | 2.26 |
| writes first, eight entries | storage | 0 | 3.515 | 2.247 |
| writes first, eight entries | WAN | 0 | 3.515 | 2.247 |

The highest 100 us rate does not change, since the bus was already busy. What changes
is the share. In the storage run, from 860 to 930 us in 10 us windows:

| From, us | 860 | 870 | 880 | 890 | 900 | 910 | 920 |
|---|---|---|---|---|---|---|---|
| Writes, c4a8f17, Gb/s | 1.04 | 1.72 | 1.59 | 1.30 | 1.23 | 1.23 | 1.41 |
| Bursts, c4a8f17, Gb/s | 2.65 | 1.96 | 2.01 | 2.49 | 2.43 | 2.46 | 2.27 |
| Writes, now, Gb/s | 2.40 | 0.87 | 2.18 | 2.00 | 1.19 | 2.64 | 1.49 |
| Bursts, now, Gb/s | 1.11 | 2.87 | 1.41 | 1.59 | 2.49 | 0.82 | 2.05 |

Over the whole storage run the cycles in which a mover waited on a full write queue
fell from 2,689 and 2,646 (movers 0 and 1) to 2,422 and 0, and the write queue still
reached 512 words. The drains took longer, a mean of 182.2 us from fill to last burst
against 171.6 us, the longest 317.4 us against 321.7 us.

The full sets, `make full-rate` in both variants, every check passing and every
planted fault of `tb/top/full_rate.py` caught. Refusals and the highest 100 us SDRAM
rate in Gb/s, c4a8f17 first and now second (storage and WAN the same unless given):

| Scenario | Refusals | Highest 100 us SDRAM rate | Longest burst wait now, storage, cycles |
|---|---|---|---|
| full_rate | 0, 0 | 3.822, 3.822 | 741 |
| full_rate_drains | 3, 0 | 3.494, 3.515 | 746 |
| full_rate_60 | 0, 0 | 3.192, 3.19 | 721 |
| full_rate_drains_60 | 0, 0 | 3.516, 3.504 (WAN 3.502) | 343 |
| full_rate_holes (WAN only) | 0, 0 | 3.102, 3.066 | not run with the check |
| full_rate_small | 0, 0 | 0.218, 0.218 | 27 |
| full_rate_timeout (storage only) | 0, 0 | 1.169, 1.169 | 139 |

The longest burst waits come from the `final` line of the SDRAM unit in each sim.log
of the storage set, against the bound of 871 cycles. The WAN set was built before the
check was added and prints none. The run scripts report full_rate_drains as a listed
miss that now passes, in both variants, and its line leaves tests/known_misses.txt.

The top-level CI set, `make test-top-variant VARIANT=storage` with `TOP_TB_JOBS=2`,
ended with `top storage: 33 passed, 0 failed, 0 listed misses`. Its longest burst
wait was 139 cycles. The WAN CI set was not run.

## Other figures

We also ran full_rate_drains in storage with sixteen entries between bursts. It
passed as well, with 688 and 0 full-queue cycles (movers 0 and 1), but the bound on
the burst wait grows to about 1,600 cycles. We kept eight.

Out of context, `make -f rtl/mem/mem.mk mem-ooc-synth` and the sdram_unit part of
`mem-ooc` (`build/mem/ooc-VARIANT/sdram_unit-seedN.json`), seeds 1 and 2 of both
variants. The storage seed 1 run came before the simulation check was added, which
is not synthesized. All figures are MHz after routing, every clock a third above
its frequency:

| Variant | Seed | `eng_clk` (120) | `sdram_clk` (166) | `host_clk` (200) | `sdram_clk` before (runs/mem_ooc.md) |
|---|---|---|---|---|---|
| storage | 1 | 194.5 | 176.1 | 237.5 | 172.9 |
| storage | 2 | 178.0 | 173.0 | 239.1 | 190.1 |
| WAN | 1 | 172.2 | 171.4 | 216.3 | 185.1 |
| WAN | 2 | 178.3 | 174.8 | 227.3 | 199.2 |

Every clock is met. sdram_clk lost up to 25 MHz on three of the four runs, and its
worst paths are existing ones: the read-queue room compare behind burst_allowed
(storage seed 1), delay_zero into read_ok (storage seed 2), and the queue reset into
the drain table enables (WAN seed 1). The storage unit takes 3,330 LUT4s (1,948
logic, 1,010 carry, 372 RAM) and 2,387 flops, against 3,301 and 2,377. Seeds 3 and
4 were not run, nor the mover, which is unchanged.

## Not checked

- The WAN full set ran without the check, and the storage full set with an earlier
  form of it that counted the same cycles. The scheduling logic was the same in
  both.
- The bound of 871 cycles assumes a row miss on every access and 8 cycles from the
  last word of an entry to the next start. The storage runs reached 746.
- Slower drains keep tracker entries (Delivered pointer) longer. full_rate_drains
  has two connections a port, eight a group, so a REC_DATA held for a full tracker
  was not exercised.
- The write queue still reached 512 words in full_rate_drains, so the margin against
  a refusal is not known. No port FIFO level is reported.
- RTL `$error` checks elsewhere in the unit do not change the exit status of a
  Verilator run, and check.py does not read sim.log for them, so they do not fail a
  top-level run.

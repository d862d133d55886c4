# Group engine, SECDED decoders shared over the slot

The WAN group engine held its sixteen interval entries in one 1,152-bit RAM row
and read, corrected, encoded and wrote all of them in one cycle, with a decoder,
a forwarding multiplexer and an encoder for every entry. A request is granted
only every twelve cycles, so we now pass the list through four decoders and four
encoders, four entries a cycle over four cycles. The interval RAM is 288 bits
wide and 2,048 rows deep, row {conn, group} holding entries 4 x group to
4 x group + 3, in the same 32 EBRs as before. The storage variant keeps its list
in one row and reads and writes it in one cycle, with the same RTL
(`INTERVAL_STEPS` is 1 there).

- **Read.** The context and the first group are read in the state cycle, the
  other groups in the three cycles after it. Each group passes the raw and
  syndrome registers of the four lane decoders, and the first three wait in
  staging registers until the last is corrected. The output registers load all
  sixteen entries at once, because the previous request's update reads them
  until then. The forwarding choice stays in that load.
- **Write.** At the write-back step the context is written and the list is
  copied. The groups then leave one a cycle, each from its own register that is
  cleared outside its cycle, so the encoders take an OR of four and need no
  multiplexer. The encoded group is registered once more before the RAM (see the
  timing below), so the groups are written in steps 11 to 14 of the update.
  Since the copy is taken in one cycle, a reset of eng_clk in the middle of the
  sequence still leaves a whole list in the RAM.
- **Lookup.** Reading four groups would have moved the update three cycles
  later. To keep the ACK latency, the WAN hash tables now keep the even and the
  odd ways in two RAMs, two ways a row, and the lookup reads the four ways in
  two cycles instead of four. Each row is compared in the cycle after it is
  loaded, so four comparators serve both tables instead of eight.
- **Neighbor table.** The 32 x 65-bit table moved from distributed RAM
  (34 DPR16X4) into two EBRs with a registered read. Its entry is read every
  cycle from the context, which is steady through the update, and used in the
  ACK request from step 9.
- **Request hold.** The update now starts after the next grant has reloaded the
  request register, so in WAN the request is copied into a held register in the
  last cycle of its slot (585 flip-flops after synthesis).

## Schedule

Cycles count from the grant. A write lands at the end of its cycle.

| Event | Storage, before and after | WAN before | WAN after |
|---|---|---|---|
| Hash RAM reads | 2 | 2 to 5 | 2 and 3 |
| Context and interval read | 6 | 9 | 7, list 7 to 10 |
| Forwarding decision | 8 | 11 | 12 |
| Output registers loaded | 9 | 12 | 13 |
| Update starts (`UPDATE_START`) | 10 | 13 | 14 |
| Verdict and trace | 19 | 22 | 23 |
| Context written | 19 | 22 | 23 |
| Interval list written | 19 | 22 | 25 to 28 |
| ACK request | 20 | 23 | 24 |
| Tuple read of a credit or sweep (slot cycle) | 11 | 6 | 7 |

The WAN ACK leaves one cycle (11 ns) later than before. The specification's
latency table now gives 1,889 ns for one urgent ACK and 1,969 ns for the second
of two, against 2,000 ns. With the receive port 31 ns slower than its table entry
(a known issue), the two-ACK case in WAN has no margin left.

## Forwarding

The rule is that every result whose write lands after a request has read the RAM
must be visible to that request in the write-back register, and no read may meet
a write of its row in the same cycle. With R the state cycle and S the number of
list steps (WAN: R = 7, S = 4), request n reads in cycles R to R+S-1 and writes the
context in R+S+12 and the list in R+S+14 to R+2S+13.

- Request n+1 reads in R+12 to R+S+11, before n's first write. It compares its
  index with the write-back register in R+S+13 and loads its output registers in
  R+S+14. These are steps 10 and 11 of n's update, and the write-back register
  holds n's result from step 9 to step 11.
- Request n+2 reads from R+24. n's last write lands in R+2S+13, which is earlier
  for S up to 5. So no result older than the last one is in flight when a request
  reads, and one register suffices.
- Reads fall in slot cycles R to R+S-1 and writes in R+S (context) and R+S+2 to
  R+2S+1 (list), modulo 12. For S up to 5 the list is never written in a read
  cycle. The context is written in slot cycle 11 and read in slot cycle 7, so no
  same-cycle read and write of one row happens in either RAM.

Every group of request n+1 is read before n's first write, so the forwarding
decision is the same for the whole list, and a forwarded request takes no RAM
word, so nothing is corrected or counted for it, as before. The ECC flags keep
their order (context words 0 and 1, then entries 0 to 15), so the counters count
as before. The comment at the slot schedule in `group_engine.sv` gives the same
derivation.

## Resources

`make -f rtl/engine/engine.mk engine-synth VARIANT=... ENGINE_BUILD=...` on a
copy of the RTL before and after. LUT sites are LUT4 plus two per CCU2C plus four
per DPR16X4 (`tools/unit_usage.py`). "Before" is the tree this work started
from, which has the `no_rw_check` RAM model and is not a commit.

| Variant | Run | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT sites |
|---|---|---|---|---|---|---|---|
| storage | before | 8,902 | 615 | 34 | 7,235 | 72 | 10,268 |
| storage | after | 8,806 | 615 | 0 | 7,241 | 74 | 10,036 |
| WAN | before | 16,891 | 1,289 | 34 | 11,767 | 42 | 19,605 |
| WAN | four lanes, write multiplexer | 14,731 | 1,253 | 34 | 12,136 | 42 | 17,373 |
| WAN | plus OR write and two-way lookup rows | 14,464 | 1,245 | 34 | 13,159 | 48 | 17,090 |
| WAN | plus shared comparators and neighbor EBR | 13,867 | 1,245 | 0 | 12,766 | 50 | 16,357 |
| WAN | after, encoded group registered | 14,014 | 1,253 | 0 | 13,027 | 50 | 16,520 |

By unit in WAN (LUT sites, before and after): state 5,611 and 2,900, lookup
3,209 and 2,993, receive 9,684 and 9,600, top level 1,076 and 966. The neighbor
table is named in the receive unit, and the rest of its difference is synthesis
noise, as the interval unit did not change in this work. The last two runs
differ by 163 sites for 261 added flip-flops, and most of that is the same noise in the
receive unit (9,423 and 9,600). The WAN engine is 3,085 sites (15.7%) smaller.
It has 1,260 more flip-flops, mostly the list copy, the output registers of the
groups and the request hold, and 8 more EBRs, 6 for the split hash tables and 2
for the neighbor table. The storage engine gains 2 EBRs for its neighbor table
and loses 232 sites, 136 of them in the neighbor table. The storage lookup and
state RTL did not change in function, so the rest is synthesis noise.

The four lane decoders take about 100 LUT sites each. Most of what is left in the
state unit is the forwarding multiplexer of the output registers (one LUT a bit,
1,152 bits) and the correction of the four lanes. The multiplexer cannot be moved
into the staging registers, because the first group is corrected one cycle before
the write-back register holds the previous result.

## Out-of-context timing

We placed and routed the WAN engine alone with
`make -f rtl/engine/engine.mk engine-ooc VARIANT=wan SEED=n ENGINE_BUILD=...`
(nextpnr-ecp5 0.11.1, `--out-of-context --freq 120 --placer static`, router1),
two seeds side by side, each on a copy of the RTL of its run.

| Run | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|
| 72a8e5c (runs/engine_ooc.md) | 1 | 132.96, met | lookup `table_match` to `hit_conn` |
| 72a8e5c | 2 | 109.11, missed | `request_kind` to the interval RAM output capture |
| shared comparators and neighbor EBR | 1 | 114.68, missed | `group_out[3]` through the OR and the encoder into the interval RAM data input, 8.72 ns (7.07 ns routing) |
| shared comparators and neighbor EBR | 2 | 116.20, missed | `group_out[1]`, the same path, 8.61 ns (6.77 ns routing) |
| after | 1 | 128.35, met | lookup `held_tuple` through a way comparator into `table_match`, 7.79 ns (6.32 ns routing) |
| after | 2 | 132.50, met | interval unit `in_order` into `order_new[0]`, 7.55 ns (5.89 ns routing) |

The first routed run of the shared decoders missed on both seeds, and both worst
paths ran from the group registers through the OR, the encoder's XOR tree and
a long route to the EBR data pins. The encoded group is now registered before the
RAM, which moves the list writes one cycle later (steps 11 to 14). The forwarding
argument above holds for that schedule. After it, both seeds meet 120 MHz, and
neither worst path is in the state unit. The placement estimates were 93.9 and
108.3 MHz. From the seed 1 log:

```
Info:   clk-to-q  0.40  0.40 Source lookup.held_tuple_TRELLIS_FF_Q_41.Q
Info:    routing  2.64  3.03 Net lookup.held_tuple[41] (46,4) -> (43,23)
  ... five LUTs of the 96-bit compare, 3.68 ns of routing ...
Info:      setup  0.00  7.79 Source lookup.table_match_TRELLIS_FF_Q.M
Info: 1.48 ns logic, 6.32 ns routing
Info: Max frequency for clock 'clk': 128.35 MHz (PASS at 120.00 MHz)
```

Seed 2 of the last run started eight minutes after seed 1. Its first start failed
with a half-written netlist: a comment change in `group_engine.sv` was copied
into the run folder after synthesis, so both make calls ran yosys again on one
file at once. Seed 1 read the finished netlist, whose `stat` matches the first
synthesis, and seed 2 was started again on it. The storage engine was not placed
again, its only change being the neighbor table.

## Checks

| Command | Variant | Result |
|---|---|---|
| `make -C tb/engine VARIANT=wan test` | WAN | 13 passed, 0 failed |
| `make -C tb/engine VARIANT=storage test` | storage | 13 passed, 0 failed |
| `make test-top-variant VARIANT=wan TOP_TB_JOBS=2` | WAN | 20 passed, 0 listed misses |
| `make test-top-variant VARIANT=storage TOP_TB_JOBS=2` | storage | 20 passed, 0 listed misses |
| yosys `read_slang` and `hierarchy` of `group_engine` | both | elaborates |

The engine testbench plants bit flips straight into the state RAMs, so its
`plant_flip` task now addresses row {conn, group} and lane. This work ran with a
temporary RAM model that returned the inverted word when a row was read in the
cycle it was written. The committed model stops the simulation with `$fatal`
instead (runs/engine_ram_collisions.md), and the engine cases pass with it.
The top-level generator takes the WAN latency bounds from the specification
(1,889 and 1,969 ns).

To see that the checks catch a result that is not forwarded, we ran the WAN
engine cases on a copy of the RTL with the forwarding decision tied low
(`forward <= 1'b0` in `engine_state.sv`, passed to the testbench through
`ENGINE_SOURCES`). Eleven of the thirteen cases failed against the reference
model (all but `in_order` and `stash_overflow`), the first mismatch in
`back_to_back_same_conn` being the SACK block of the second of two segments of
one connection. The copy is not kept.

`make lint VARIANT=wan` and `VARIANT=storage` report no errors. The lookup's
unused top bit of the clearing address in WAN is waived in `rtl/engine/lint.vlt`,
and the initial value of the write sequence register adds one PROCASSINIT
warning in WAN, of the kind the reset walk flag already has.

## Not checked

- The Murphi model of the engine pipeline was not run again. It works in slots
  with a younger and an older in-flight result, and the new schedule keeps its
  assumption that a write landing in a slot lands before that slot's read.
- The whole design was not synthesized or placed in either variant.
- Hold time is not reported by the out-of-context runs.
- No copy with a read meeting a write of its row was run in this work. The
  committed collision assertion was seen to fail on such a copy before it
  (runs/engine_ram_collisions.md).
- The figures above are of this change alone. The committed engine also has the
  smaller interval unit of runs/engine_interval_luts.md, and its synthesis is in
  runs/full_size_ff0286f.md and runs/engine_ooc.md.
- The four-state (Icarus) run and the planted-fault flow were not run.

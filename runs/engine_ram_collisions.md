# Engine RAMs without read-first emulation

The engine's block RAMs were written with a read that returns the old word when
the same address is written in the same cycle. The EBR does not give that between
its two ports, so yosys delayed every write by a cycle and put a bypass
multiplexer on every read bit, with an address comparator and the delayed write
data in flops. In the full storage netlist of dddd136 that was one LUT per read
bit of the hash table, context and interval RAMs (2,536 multiplexer LUTs in the
two engines) and their flops.

The slot schedule keeps reads and writes of one RAM in different cycles, except
in one place. The context and interval RAMs are read in slot cycle 6 (storage) or
9 (WAN) and written one cycle later by the update of the request before, counted
modulo the twelve-cycle slot from the grant.
The storage hash tables are read in cycle 2 and, for the tuple of a credit or
sweep, in cycle 11, and written in cycle 0. The WAN hash tables read their four
ways in cycles 2 to 5 and are written in cycle 3, so a request reads way 1 in the
cycle in which the request before it writes its slot.

`engine_ram` therefore had a `READ_FIRST` parameter at 80c8bbe. Without it (the
default) the memory carries `no_rw_check`, and the simulation stops with `$fatal`
when one address is read and written in one cycle. The WAN hash tables set it and
kept the old-word read and yosys's emulation. Commit 614348d reads the WAN ways in
cycles 2 and 3 and writes the slot in cycle 4, so every engine RAM now carries
`no_rw_check` and the parameter is gone.

## Results

Group engine synthesized alone (`make -f rtl/engine/engine.mk engine-synth
VARIANT=v ENGINE_BUILD=...`), committed RTL (314d64c) against the change. LUT sites
count LUT4 one, CCU2C two, DPR16X4 four.

| Variant | LUT4 | CCU2C | FF | LUT sites | EBR |
|---|---|---|---|---|---|
| storage, before | 10,082 | 615 | 8,289 | 11,448 | 72 |
| storage, after | 8,902 | 615 | 7,235 | 10,268 | 72 |
| WAN, before | 18,377 | 1,281 | 14,371 | 21,075 | 42 |
| WAN, after | 17,152 | 1,289 | 11,992 | 19,866 | 42 |

With both engines, the storage variant saves 2,360 LUT sites and 2,108 flops, the
WAN variant 2,418 LUT sites and 4,758 flops. Packed for the device (`nextpnr-ecp5
--pack-only`, or the packing step of `make pnr`), where the WAN netlist was made before its
hash tables got the parameter back, so that variant needs about 520 LUT sites more
than this table says (261 LUT4s an engine, from the engine alone):

| Variant | TRELLIS_COMB before (dddd136) | after | TRELLIS_FF after |
|---|---|---|---|
| storage | 73,380 (87%) | 71,431 (85%) | 54,330 (64%) |
| WAN | | 91,747 (109%) | 64,046 (76%) |

## Checks

- The engine testbench (13 cases) and the top-level CI scenarios (20) passed in
  both variants with a simulation model that printed every same-cycle read and
  write of one address. None was printed in storage or in the top-level runs of
  either variant. The WAN engine case `stash_overflow` printed collisions on a
  hash table, which led to the parameter above. That case passed with the
  colliding read returning an inverted word, so its result did not depend on
  that read, but the hardware could return a mix of old and new bits there.
- The assertion was seen to fail once. With the write-back moved one update step
  earlier (`writeback_write <= step[7]` in `engine_receive.sv`, a scratch copy),
  12 of the 13 storage engine cases stopped with
  `%Fatal: ... state.context_ram: address 40 read and written in one cycle`.
- After the change, `make -C tb/engine VARIANT=storage test` and `VARIANT=wan`
  passed 13 of 13 each.

The assertion covers only what the tests reach. The schedule argument above is the
reason the collision cannot occur, and it must be redone when a step moves.

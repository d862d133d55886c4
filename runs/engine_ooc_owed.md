# Owed report register, and the group engine out of context again

## Cause

On storage seed 2 of c4a8f17, eng_clk reached 89.7 MHz against its 90 MHz on one path
of 11.15 ns (runs/full_size_route_c4a8f17.md). It starts at a copy of the eng_clk reset,
passes port 5's summary take into the arbiter, where the chosen queue is checked again
in the grant cycle, and so reaches `sweep_slot`. From there it ran to a LUT beside port
4's scheduler, which ORed the four ports' `displaced_valid` flops, and back into the
enable of the group's owed register. From the routed report:

```
  routing    0.46   6.91  g_group[1].engine.sweep_slot_LUT4_Z_D_LUT4_Z         -> g_group[1].engine.sweep_slot_LUT4_Z
  logic      0.18   7.09  g_group[1].engine.sweep_slot_LUT4_Z                  -> g_group[1].engine.sweep_slot_LUT4_Z
  routing    0.79   7.89  g_group[1].engine.sweep_slot_LUT4_Z                  -> g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1
  logic      0.18   8.07  g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1 -> g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1
  routing    2.37  10.44  g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1 -> g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1_Z_LUT4_D
  logic      0.18  10.62  g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1_Z_LUT4_D -> g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1_Z_LUT4_D
  routing    0.53  11.15  g_port[4].unit.scheduler.displaced_valid_LUT4_D_Z_LUT4_C_1_Z_LUT4_D -> g_group[1].engine.owed_conn_TRELLIS_FF_Q_1
```

The owed register took a report in the cycle of a sweep grant, so the grant and the
ports' reports met in one enable term. 4.06 ns of the path lay after `sweep_slot`, 3.69
ns of it in routing out to the port and back.

## Fix

The group engine now registers the OR of its ports' reports (`displaced`,
`displaced_conn`) and takes the registered report into the owed register a cycle later.
The register's enable then sees only engine flops and `sweep_slot`, so no path runs from
the arbiter through the ports and back. The rules are unchanged apart from that cycle.
A report taken in the cycle of a grant that serves the register is still stored, and
one that finds the register full otherwise still arms an owed pass. The specification,
section Owed ACKs, now says that the report is taken in the cycle after its pulse and
counts the pass from that cycle. The cost is 12 flip-flops a group in storage and 10 in
WAN.

A simulation check in `group_engine` follows each report it takes to an owed step on the
same index, and stops the run when one has waited more than 4 x CONNS + 2 sweep slots.
`tb/scheduler/tb_owed.sv` (`make test-owed`, part of `make test-scheduler`) drives an idle
engine with reports at every offset of the slot, in sparse and dense stretches, with one
eng_clk reset in mid-traffic and a report in the first cycle after it. Its results and
planted faults are in runs/scheduler_tb.md.

## What changed since 5acf150

The engine was last placed and routed out of context at 5acf150
(runs/engine_datapath_5acf150.md). Between 5acf150 and bea12bc only c4a8f17 touched the
engine RTL (`git diff 5acf150 bea12bc -- rtl/engine rtl/common/toe_pkg.sv`). It added
the owed register, the owed pass and the sweep index to `group_engine`, along with the
removal wait and trace_owed, and `engine_receive` now makes a sweep step's ACK request
when the step is an owed step. The change above is the only one on top of bea12bc in the
"after" netlists. Changes not yet committed at bea12bc (the hash slot check bits, the FIN
rule) are not in them.

## Runs

We synthesized and placed each netlist as in runs/engine_ooc.md, two processes side by
side, with Yosys 0.69 and nextpnr-0.11.1:

```
make -f rtl/engine/engine.mk engine-synth VARIANT=storage|wan
make -f rtl/engine/engine.mk engine-ooc VARIANT=storage|wan SEED=1|2
```

LUT sites and flip-flops are counted with `tools/unit_usage.py --depth 1` as in the
5acf150 record. We reran 5acf150 from a `git archive` copy to check that the tools still
give its figures, and they do to the last digit.

| Netlist | Variant | LUT sites | FFs | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|---|
| 5acf150, recorded | storage | 8,150 | 5,767 | 135.6 | 138.5 |
| 5acf150, rerun | storage | 8,150 | 5,767 | 135.61 | 138.52 |
| bea12bc | storage | 8,183 | 5,785 | 135.92 | 136.87 |
| bea12bc + owed report register | storage | 8,178 | 5,797 | 137.12 | 132.73 |
| 5acf150, recorded | WAN | 9,866 | 6,048 | 126.5 | 138.8 |
| 5acf150, rerun | WAN | 9,866 | 6,048 | 126.53 | 138.83 |
| bea12bc | WAN | 9,927 | 6,064 | 138.72 | 127.02 |
| bea12bc + owed report register | WAN | 9,908 | 6,074 | 134.93 | 134.16 |

Every run meets the engine's 120 MHz out-of-context target. The worst paths of the
final netlists all end in the lookup's match into `hit_conn`, 7.3 to 7.5 ns, of which
5.1 to 5.3 ns is routing:

| Variant | Seed | Worst path | Logic / routing (ns) |
|---|---|---|---|
| storage | 1 | `lookup.table_match` to `lookup.hit_conn` | 2.16 / 5.14 |
| storage | 2 | `lookup.table_match` to `lookup.hit_conn` | 2.27 / 5.26 |
| WAN | 1 | `lookup.stash_match` to `lookup.hit_conn` | 2.23 / 5.18 |
| WAN | 2 | `lookup.table_match` to `lookup.hit_conn` | 2.23 / 5.22 |

At bea12bc the worst paths were the lookup match (storage seed 1), the interval RAM
write data (storage seed 2), the lookup's held tuple into the table match (WAN seed 1)
and `mode_clear` into the interval unit's `blocks` (WAN seed 2). The seed-to-seed
spread of about 10 MHz is larger than any change between the netlists.

## Not checked

- Out of context the ports' reports are top-level inputs, which nextpnr does not time,
  so these runs cannot show the repaired path. Only the full-size route can, and it was
  not rerun here (a storage route takes about two hours).
- The first half of the old path, from the eng_clk reset copy through port 5's summary
  into the arbiter's grant and `sweep_slot`, is unchanged. It now ends at the owed
  register's enable inside the engine, and its routed delay there is not known.
- Seeds 3 and 4 were not run.

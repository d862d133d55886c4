# Shell regions on the netlists of c4a8f17

We tried again to hold the shell in fixed regions, now that the storage netlist
packs to 76.7% of the LUT sites (90% at the first trial, runs/floorplan_trial.md).
All runs used the synthesized netlists of c4a8f17, `flow/pnr.sh` with
`FLOORPLAN=1`, and the placer named below. None of them finished placement, so
the regions stay off by default and no clock figure with regions exists.

## Attempts

| Run | Boxes | Placer | Analytic phase | Strict legalisation |
|---|---|---|---|---|
| A, storage seeds 1 and 2 | grown from each netlist at 85% fill | static | overlap 20.7% COMB, 17.6% FF at iteration 822, penalty rising to 377 | not reached, stopped after 12 minutes |
| B, storage seeds 1 and 2, WAN seed 1 | fixed from the larger of the two variants at 70% fill, the WAN scheduler table EBRs left free | static | ended at 17.7% / 11.1% (storage), 17.0% / 13.2% (WAN) | did not end in 25 minutes |
| C, storage seed 1 | as B | heap | error on a carry chain, below | |
| D, storage seeds 1 and 2, WAN seed 1 | as B, with every cell of a carry chain, wide multiplexer or RAM write cluster in one unit | static | ended at 18.1% / 9.7% and 18.8% / 10.1% (storage), 17.6% / 11.8% (WAN) | did not end in 17 minutes |
| D, storage seed 1 | as D | heap | error on the same carry chain | |

Without regions the static placer ends its analytic phase at 9.7% COMB and
2.9% FF overlap on the same storage netlist and seed, and strict legalisation
then takes a few seconds (the routes of runs/full_size_route_c4a8f17.md).

The heap placer stopped with:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_998$CCU2_COMB0' of type
'TRELLIS_COMB' after 70343427 attempts, check constraints and utilisation.
```

That cell heads a chain of seven CCU2C (the SDRAM unit's `write_waiting` compare),
whose five named cells belong to the SDRAM unit and whose two packer cells carry no
unit name. In run C the two packer cells were unconstrained while the rest were
held in the SDRAM box. Run D put all fourteen cells of the chain in the SDRAM box
(the box at 66% LUT and 42% FF fill), and the heap placer failed on the same cell.

## Cause

With regions the static placer ends its analytic phase with 17 to 19% LUT
overlap, about twice that of a run without regions. Strict legalisation then searches for a free site near each cell's
current position, and for a cell held in a region it keeps searching until it
lands inside. We read this from the placers' logs and the upstream discussion
of region constraints in nextpnr's common placer code, not from a profile of
the run. The cluster fix of run D is kept in `flow/floorplan.py`, because a
cluster with cells in different regions can never be placed.

## Boxes

The boxes of runs B and D are the same in both variants, as the architecture
requires, because `flow/floorplan.py` now grows them from fixed packed counts
(the larger of the two variants per unit) instead of from the netlist it is
given. The WAN ports' ACK scheduler tables (eight EBRs a port) are left out of
the port boxes: with them the top-edge ports and the register bus overran the
host link strip. Run D's check of the storage netlist printed:

```
floorplan: link      box  74  2  88 93  DP16KD 15/24, TRELLIS_COMB 7070/10200, TRELLIS_FF 4834/10200
floorplan: port0     box   2 39  31 64  DP16KD 2/13, TRELLIS_COMB 3923/5760, TRELLIS_FF 3391/5760
floorplan: port3     box  41  2  63 38  DP16KD 2/10, TRELLIS_COMB 4306/6256, TRELLIS_FF 3391/6256
floorplan: port6     box  89 47 124 70  DP16KD 2/15, TRELLIS_COMB 4262/6336, TRELLIS_FF 3390/6336
floorplan: sdram     box   2 71  31 93  DP16KD 4/13, TRELLIS_COMB 3498/5280, TRELLIS_FF 2194/5280
```

## Not done

No run placed with regions, so nothing here shows whether the regions help or
hurt the clocks. A larger margin (fill below 70%) was not tried, since the
overlap after the analytic phase, not the room in the boxes, stops the runs.

# Full-size runs of commit c7dd53e, and the route of 2637863

We synthesized and packed both variants of commit e5b3c5f, whose RTL is that of
c7dd53e, from a clean worktree (`make pack VARIANT=storage`, `make pack
VARIANT=wan`), and placed and routed the storage variant on seeds 1 and 2 with
the committed flow (`make pnr VARIANT=storage SEED=n`, nextpnr-ecp5 0.11.1,
static placer, router2 on four threads, the committed LPF, no allow-fail
option, no floorplan regions). Before that, the storage netlist of commit
2637863 was placed and routed once with the same options by hand, which is the
run that made us switch the flow to router2.

## Resources after packing

| Resource | Storage c7dd53e | WAN c7dd53e | Storage f27e466 | WAN f27e466 | Device |
|---|---|---|---|---|---|
| LUT4 sites, total | 70,146 (83%) | 90,317 (107%) | 72,761 (86%) | 97,873 (117%) | 83,640 |
| logic LUTs | 50,238 | 67,693 | 52,137 | 74,601 | |
| carry LUTs | 10,632 | 13,348 | 10,700 | 13,348 | |
| RAM and RAMW LUTs | 9,276 | 9,276 | 9,924 | 9,924 | |
| flip-flops | 56,286 | 69,100 | 56,072 | 67,828 | 83,640 |
| EBR (DP16KD and PDPW16KD) | 174 | 114 | 164 | 104 | 208 |
| EHXPLLL | 4 | 4 | 4 | 4 | 4 |

The f27e466 RAM figure adds its RAM LUTs (6,616) and RAMW LUTs (3,308), which the
earlier record did not list apart. The WAN variant lost 7,556 LUT sites, most of
them in the interval unit, where entries now stay at their index and the list
compaction shifter is gone (runs/engine_ooc.md has the per-engine synthesis:
23,735 to 20,856 LUT sites). It still needs 107% of the device and cannot be
placed. The storage variant lost 2,615, from the same change and from the host
link and mover cuts of runs/shell_luts.md.

LUT sites by unit from the synthesized netlists (`tools/unit_usage.py`, LUT4 one,
CCU2C two, DPR16X4 four). A LUT is counted under the unit whose net it drives,
so logic at a boundary, such as the engine's summary multiplexer, can land on
the neighbouring unit.

| Unit | Storage | WAN |
|---|---|---|
| Eight ports | 31,165 | 29,927 |
| Two group engines | 21,783 | 41,569 |
| Host link | 6,743 | 8,329 |
| Two movers | 3,255 | 3,291 |
| SDRAM unit | 2,675 | 2,678 |
| Register bus | 631 | 589 |
| Total | 67,054 | 87,225 |

## Route of 2637863, storage, seed 1

The static placer took about 50 minutes, 26 of them in strict legalisation,
which raised the wirelength from 0.65 M to 0.95 M. The estimates after placement
were far from every target (rgmii_rxc 52.4 to 113.9 MHz, tx_clk 71.0, sdram_clk
68.7, host_clk 70.9, eng_clk 51.7 MHz against 125, 125, 125, 150 and 90).
router2 then started from 133,000 overused wires and stopped improving after its
fourth pass:

```
Info: Running router2...
Info:     iter=1 wires=1474600 overused=133332 overuse=162722 archfail=NA
Info:     iter=2 wires=1537812 overused=101620 overuse=113940 archfail=NA
Info:     iter=3 wires=1573229 overused=89438 overuse=97111 archfail=NA
Info:     iter=4 wires=1601704 overused=87726 overuse=94562 archfail=NA
Info:     iter=5 wires=1622182 overused=90199 overuse=96912 archfail=NA
Info:     iter=6 wires=1642332 overused=95397 overuse=102489 archfail=NA
Info:     iter=7 wires=1661046 overused=101441 overuse=108790 archfail=NA
```

We stopped it after 2 h 14 min. Seed 2 of the same netlist did not finish
strict legalisation in 50 minutes, and a run with the heap placer did not finish
its first analytic pass in 45 minutes; both were stopped. The placement picture
of seed 1 is runs/floorplan_trial_base.png. The ports spread over the top half
and the right edge, and the two engines share the middle rows.

For comparison, router1 on f27e466 still had 150,000 overused wires after two
hours (runs/full_size_f27e466.md), so router2 reached a lower overuse in a tenth
of the time, and the flow now uses it.

## Route of c7dd53e, storage, seeds 1 and 2

Packing gives 73,380 TRELLIS_COMB cells (87% of 83,640, route-through LUTs
included), 56,199 flip-flops, 174 EBRs, all four PLLs, 16 of 56 DCCA, 185 I/O
cells, 114 IOLOGIC and 52 SIOLOGIC. Seed 1 placed in about 26 minutes, and its
strict legalisation raised the wirelength from 0.62 M to 0.85 M. Its estimates after placement:

| Clock | Target MHz | Estimate, c7dd53e seed 1 | Estimate, 2637863 seed 1 |
|---|---|---|---|
| rgmii_rxc[0..7] | 125 | 74.1 to 105.6 | 52.4 to 113.9 |
| tx_clk | 125 | 93.7 | 71.0 |
| sdram_clk | 125 | 80.8 | 68.7 |
| host_clk | 150 | 59.4 | 70.9 |
| host_clk_l | 150 | 177.6 | 163.2 |
| eng_clk | 90 | 37.0 | 51.7 |
| clk25 | 25 | 85.4 | 100.1 |

router2 came down further than on 2637863 and then stalled as well:

```
Info: Running router2...
Info:     iter=1 wires=1433131 overused=123999 overuse=150292 archfail=NA
Info:     iter=2 wires=1490467 overused=90005 overuse=99199 archfail=NA
Info:     iter=3 wires=1521243 overused=74102 overuse=78818 archfail=NA
Info:     iter=4 wires=1545470 overused=67702 overuse=71562 archfail=NA
Info:     iter=5 wires=1566459 overused=66857 overuse=70354 archfail=NA
Info:     iter=6 wires=1584383 overused=69024 overuse=72419 archfail=NA
Info:     iter=7 wires=1600196 overused=72237 overuse=75734 archfail=NA
```

We stopped it after seven passes (32 minutes of routing), when the overuse had
risen for two passes in a row. Seed 2 was still in strict legalisation after 49
minutes and was stopped at the same time. No hold figure exists. nextpnr writes
its path report only at the end of a run, and a placement-only run (`--no-route --report`) writes no paths and no clock figures,
so the paths behind the 37 MHz eng_clk estimate are not known.

![Storage c7dd53e seed 1 placement](full_size_c7dd53e_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus. The ports again fill the
top rows and the right edge, and engine B spreads over the lower half.

## What failed and what limits it

- The WAN variant does not fit (107% of the LUT sites).
- No storage placement of this size has routed. The packed design fills 83% of
  the LUT sites and 87% of the slices' LUT cells once route-through LUTs are
  added (90% at 2637863), and both the static placer's strict legalisation and
  router2 stall at that fill. Floorplan regions made the static placer's spreading worse
  (runs/floorplan_trial.md).
- No hold figure, crossing-bound result or bitstream exists for a committed
  state.

# Floorplan trial, storage variant

We placed the storage netlist of the release build without regions and with
the regions of `flow/floorplan.py` (see the floorplan document for the boxes
and their sizes), placement only, to see whether holding the shell beside its
pins helps the clock estimates before routing. The netlist was a read-only
copy of the storage `toe_top.json` (51,786 LUT4, 5,339 CCU2C, 1,634
TRELLIS_DPR16X4, 56,597 TRELLIS_FF, 164 EBRs), which nextpnr packs into 75,530
LUT cells, 90% of the device.

## Do the placers honour regions

A test design of four 32-bit accumulators (154 cells each) had two of them
constrained to boxes of 5 x 5 and 7 x 7 tiles, and each placer was run with
`--no-route --write placed.json`. Every constrained cell landed inside its box
with both placers, and none did without the regions:

| Placer | Cells inside | Cells outside |
|---|---|---|
| static, with regions | 308 | 0 |
| heap, with regions | 308 | 0 |
| static, no regions | 0 | 308 |

The first version of the test design had its accumulators mapped to
multipliers. The static placer then never left `Strict legalising 26 cells`
(stopped after 30 minutes), because a box without a DSP tile has no site for a
constrained MULT18X18D. The heap placer was not tried on that version. The
floorplan script therefore checks that every region holds enough sites of each
cell type it constrains, and it ends nextpnr with an error otherwise.

## Commands

Both full placements used the options of `flow/pnr.sh` with `--no-route`, and
the regions run added `--pre-place`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/toe.lpf \
  --json toe_top.json --placer static --seed 1 --no-route \
  --report report.json --detailed-timing-report \
  [--pre-place flow/floorplan.py --write placed.json] --log nextpnr.log
```

The placement dump of `flow/placement_dump.py` runs before routing and so is
skipped by `--no-route`. The regions runs therefore write the placed netlist,
whose `NEXTPNR_BEL` attributes give the cells for a picture. For the run
without regions we took the cell dump of a place-and-route run of the same
netlist with the same seed and placer, whose placement log and clock
estimates match ours line for line, and `tools/plot_placement.py` drew it.

A second regions run with seed 2 was started beside the first as a hedge
against a long legalisation.

## Clock estimates after placement

Neither regions run had finished placement when this record was written
(seed 1 was still in strict legalisation after 59 minutes, seed 2 after 43
minutes), so only the run without regions has estimates:

| Clock | Target MHz | No regions, seed 1 | Regions, seed 1 and 2 |
|---|---|---|---|
| rgmii_rxc[0] | 125 | 93.8 | not reached |
| rgmii_rxc[1] | 125 | 113.9 | not reached |
| rgmii_rxc[2] | 125 | 70.8 | not reached |
| rgmii_rxc[3] | 125 | 92.3 | not reached |
| rgmii_rxc[4] | 125 | 76.9 | not reached |
| rgmii_rxc[5] | 125 | 77.7 | not reached |
| rgmii_rxc[6] | 125 | 76.2 | not reached |
| rgmii_rxc[7] | 125 | 52.4 | not reached |
| tx_clk | 125 | 71.0 | not reached |
| sdram_clk | 125 | 68.7 | not reached |
| host_clk | 150 | 70.9 | not reached |
| host_clk_l | 150 | 163.2 | not reached |
| eng_clk | 90 | 51.7 | not reached |
| clk25 | 25 | 100.1 | not reached |

The comparison that can be made is at the end of the analytic phase of the
static placer, where it hands its cells to strict legalisation:

| Run | Iterations | Final HPWL | COMB overlap | FF overlap |
|---|---|---|---|---|
| No regions, seed 1 | 602 | 648,782 | 9.9% | 2.3% |
| Regions, seed 1 | 838 | 2,089,187 | 20.0% | 16.4% |
| Regions, seed 2 | 1,098 | 3,671,491 | 19.7% | 13.9% |

With regions the spreading stalls. The COMB overlap fell to 25% as fast as
without regions, and then took another 500 iterations to reach 20%, while the
wirelength grew from 0.78 M to 2.09 M (seed 1). The placer keeps pulling the
engines toward the shell they talk to and the region walls push them back, so
it ends with three times the wirelength and twice the overlap, and strict
legalisation of that result takes far longer than the 26 minutes it took
without regions. The likely cause is the fill: at 90% of the device, shell
boxes at 85% and engine boxes that share their sites with the shell leave the
static placer almost no room to trade between neighbours.

We did not yet try the fixes, in this order:
- larger, overlapping shell boxes (each unit's box widened by a few columns
  into its neighbours), which keeps the pin side fixed and gives slack;
- regions for the ports, SDRAM unit and host link only, with the engines and
  the register bus free;
- the heap placer with regions, which honoured them on the test design.

## Placement

![No regions, seed 1](floorplan_trial_base.png)

No picture of a regions placement exists yet.

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus. Without regions the
eight ports spread over the whole die and the engines share its middle rows.

## Run times

| Run | Strict legalisation | Whole placement |
|---|---|---|
| No regions, seed 1 | about 26 min | 53 min |
| Regions, seed 1 | over 59 min, unfinished | over 71 min, unfinished |
| Regions, seed 2 | over 43 min, unfinished | over 57 min, unfinished |

## Checks that failed

- With a right-edge port strip 28 columns wide the script stopped nextpnr
  before placement (`floorplan: port7 does not fit in (97, 71, 124, 93)`,
  exit status 1). The strip was widened to 32 columns. The same input
  (`FLOORPLAN_PORT_STRIP=28`) is the bad case that shows the check failing.
- The first layout also stopped (`top edge units overrun the host link at
  column 78`) because each unit was placed at its pin centroid without
  leaving room for those after it. The top edge now reserves the width of
  the units still to come.

## Not done

- No routed figure, hold figure or bitstream with regions. Routing takes over
  an hour on this netlist.
- The WAN variant does not fit the device and was not placed.
- No clock estimate with regions, so `flow/pnr.sh` keeps regions off unless
  `FLOORPLAN=1` is set. The option was checked only with a stand-in
  `nextpnr-ecp5` that records its arguments (`--pre-place flow/floorplan.py`
  with `FLOORPLAN=1`, absent with `FLOORPLAN=0` or unset).
- That the full-size placement keeps every constrained cell inside its box
  was not checked, since no regions placement finished.

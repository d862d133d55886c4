# Full-size runs of commit ff0286f

We synthesized and packed both variants of ff0286f (`make synth`, then
`nextpnr-ecp5 --pack-only` as `make pack` does) and placed and routed the
storage variant on seeds 1 and 2 and the WAN variant on seed 1, side by side,
with `bash flow/pnr.sh <variant> <seed>` and three router threads each
(nextpnr-ecp5 0.11.1, static placer, router2, the committed LPF, no allow-fail
option, no floorplan regions), and started WAN seed 2 an hour later. Neither
storage seed routed, and neither WAN seed finished placement.

## Resources after packing

| Resource | Storage ff0286f | WAN ff0286f | Storage c7dd53e | WAN c7dd53e | Device |
|---|---|---|---|---|---|
| Total LUT4s before packing (nextpnr count) | 64,147 (77%) | 73,096 (87%) | | | 83,640 |
| logic LUTs | 48,009 | 54,430 | 50,238 | 67,693 | |
| carry LUTs | 10,102 | 12,630 | 10,632 | 13,348 | |
| RAM and RAMW LUTs | 6,036 | 6,036 | 9,276 | 9,276 | |
| TRELLIS_COMB after packing | 67,409 (81%) | 76,966 (92%) | 73,380 (88%) | | 83,640 |
| flip-flops | 52,675 (63%) | 64,661 (77%) | 56,286 | 69,100 | 83,640 |
| EBR | 180 | 136 | 174 | 114 | 208 |
| EHXPLLL | 4 | 4 | 4 | 4 | 4 |
| TRELLIS_IO, IOLOGIC, SIOLOGIC | 185, 114, 52 | 185, 114, 52 | | | 365, 224, 141 |

Since c7dd53e the storage variant lost about 6,000 packed LUT sites and the WAN
variant about 16,500 (runs/engine_ram_collisions.md, runs/shell_luts.md,
runs/port_luts.md, runs/engine_ecc_share.md, runs/engine_interval_luts.md).

## Storage, seeds 1 and 2

| Clock | Target MHz | Estimate, seed 1 | Estimate, seed 2 |
|---|---|---|---|
| rgmii_rxc[0..7] | 125 | 80.0 to 106.1 | 76.6 to 150.4 |
| tx_clk | 125 | 85.3 | 83.1 |
| sdram_clk | 125 | 66.6 | 70.4 |
| host_clk | 150 | 81.5 | 70.6 |
| host_clk_l | 150 | 168.4 | 190.2 |
| eng_clk | 90 | 59.3 | 59.6 |
| clk25 | 25 | 123.0 | 110.3 |

These are the placer's estimates; no run routed, so there is no routed or hold
figure. Strict legalisation raised the wirelength from 561 k to 739 k (seed 1)
and from 571 k to 710 k (seed 2). router2:

```
seed 1: iter=1 overused=111010, iter=3 57280, iter=5 43829, iter=7 42419
seed 2: iter=1 overused=109486, iter=3 55208, iter=7 38569, iter=8 39246, iter=9 40418
```

Both were stopped when the overuse had stopped falling (seed 1 after pass 7,
seed 2 after pass 9). At 81% the least overuse (38,569) is no better than at 83%
on e63ff6b (38,858, runs/full_size_fill.md), so the fill alone no longer sets it.

The congestion map of seed 2, pass 9, in blocks of 8 x 8 tiles, is no longer
spread evenly. Two blocks of rows hold most of it, up to 2,585 overused wires a
block, against a few hundred elsewhere. Reading the placement back
(`cells.csv`) names what sits there:

| Region (tiles) | Cells | Of which |
|---|---|---|
| x 0 to 23, y 56 to 71 | 3,805 | 3,426 of the group engines' lookup |
| x 56 to 71, y 56 to 87 | 5,408 | 4,356 of the group engines' lookup |
| x 48 to 63, y 0 to 23 | 4,014 | 1,499 ACK scheduler, 1,328 ACK builder |

The storage lookup reads a whole bucket of both tables, eight 108-bit slots,
and compares them and the eight stash slots with the tuple in one cycle: sixteen
96-bit comparators fed from 24 EBRs and the stash flops. That block is the
densest wiring of the design. The WAN lookup now reads two ways a cycle with four
shared comparators (runs/engine_ecc_share.md).

![Storage ff0286f seed 2 placement](full_size_ff0286f_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus.

## WAN, seeds 1 and 2

The WAN variant fits the device now, but neither seed finished placement. The
static placer's spreading ended, as in the storage runs, with 10% of the LUT
positions doubly claimed, and its wirelength before strict legalisation was
579 k (seed 1) and 549 k (seed 2). Strict legalisation of the 94,197 cells then
ran for about 95 minutes on seed 1 and 15 minutes on seed 2 (started later)
without ending, and both runs were stopped. nextpnr prints nothing during that
step, so how far it had come is not known. With 92% of the LUT positions in use
the legaliser has few free sites to move cells into. The storage runs, started
with WAN seed 1 at 81%, were routing within about 20 minutes of their start. No placement picture exists for the WAN variant,
since the placement is dumped only before routing.

## What failed and what limits it

- WAN does not finish strict legalisation at 92% of the LUT positions.
- Storage does not route on either seed. The limit has moved from the fill in
  general to the lookup's bucket compare, with the wide buses between the edge
  ports and the engines behind it (runs/full_size_fill.md).
- No clock is met in the placer's estimates. eng_clk is estimated at 59 MHz
  against 90, host_clk at 71 to 82 against 150; placement-only runs report no
  paths.
- Next: read and compare the storage bucket over two cycles with four
  comparators as the WAN lookup does, and time-share the stash compare; narrow
  the ACK request and debug read buses.

# Full-size runs of commit f27e466, both variants

We synthesized both variants of commit f27e466 from a clean worktree and
started place and route on seeds 1 and 2 of each (`make synth VARIANT=...`,
then `bash flow/pnr.sh VARIANT SEED`, nextpnr-ecp5 0.11 with `--placer
static`, the committed LPF, no allow-fail option). The WAN variant does not
fit the device, and the storage variant had not finished routing when this
record was written, so it gives synthesis and placement figures only.

## Resources after packing

| Resource | Storage | WAN | Device |
|---|---|---|---|
| LUT4 sites, total | 72,761 (86%) | 97,873 (117%) | 83,640 |
| logic LUTs | 52,137 | 74,601 | |
| carry LUTs | 10,700 | 13,348 | |
| RAM LUTs | 6,616 | 6,616 | 10,455 |
| flip-flops | 56,072 | 67,828 | 83,640 |
| DP16KD | 164 | 104 | 208 |
| EHXPLLL | 4 | 4 | 4 |
| I/O (LVDS pairs counted once) | 185 | 185 | 365 |

LUT sites by unit, counted from the synthesized netlist (LUT4 one, CCU2C two,
DPR16X4 four):

| Unit | Storage | WAN | Estimate (storage) |
|---|---|---|---|
| Eight ports: MAC, parser, frame store, ACK scheduler and builder | 30,414 | 29,930 | 26,400 |
| Two group engines | 22,398 | 47,408 | 20,600 |
| Host link | 7,913 | 9,553 | 2,500 with the register bus |
| Register bus | 1,698 | 598 | |
| Two movers | 3,603 | 3,605 | 3,000 with the SDRAM unit |
| SDRAM unit | 3,286 | 3,314 | |

The EBR counts are below the architecture's 172 and 112 because yosys drops the
always-zero spare lanes of the interval entries (runs/engine_ooc.md).

## What the runs showed

- WAN: nextpnr packed the design but cannot legalise 117% of the LUT sites
  (`Total LUT4s: 97873/83640 117%`). The run was stopped. The two WAN engines
  alone take 47,408 sites. This is recorded in the known issues with its
  planned fix.
- Storage seed 1 spent over 90 minutes in strict legalisation of 83,722 cells
  without finishing.
- Storage seed 2 placed. Its placement estimates are far from the targets:

| Clock | Target MHz | Estimate after placement |
|---|---|---|
| rgmii_rxc[0..7] | 125 | 73.4 to 130.4 |
| tx_clk | 125 | 71.3 |
| sdram_clk | 125 | 78.7 |
| host_clk | 150 | 59.2 |
| host_clk_l | 150 | 197.2 |
| eng_clk | 90 | 38.4 |

  Routing started with 262,000 overused wires and was at 174,000 after
  544,000 iterations (about 50 minutes) when this record was written. No routed
  figure, hold figure or bitstream exists for this commit.

![Storage seed 2 placement](full_size_f27e466_storage_placement.png)

Colours: red group engine A, orange group engine B, blue ports, purple movers,
green SDRAM unit, teal host link, grey register bus. The ports spread over the
whole device because no floorplan region holds them beside their banks, which
lengthens every port's paths. The first placement of the trial run was less
full (about 56,000 LUT sites) and routed in about 70 minutes.

## Next

- Cut the WAN engine to a serial interval update within the slot.
- Set floorplan regions for the ports beside their banks and the engines
  beside their EBR rows.
- Reduce the host link and the ACK scheduler, then route the storage variant
  again on four seeds.

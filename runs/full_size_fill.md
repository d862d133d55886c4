# Storage variant, route attempts against fill

After the engine RAM change (runs/engine_ram_collisions.md) the storage variant
packed to 85% of the slices' LUTs instead of 88%. We placed and routed that
netlist on two seeds with the committed flow, and tried two placer settings that
address the cause seen in the earlier runs, a placement that spreads well but
loses a third of its wirelength quality in strict legalisation. None of the runs
routed. The netlist was synthesized from commit 314d64c with the RAM change of
80c8bbe applied, whose storage logic is that of 80c8bbe (run name
`fill-85`). After the register bus cut we placed and routed commit e63ff6b on
seeds 1 and 2 with `make pnr VARIANT=storage SEED=n` (three router threads), and
it did not route either.

## Resources

| Resource | fill-85 | e63ff6b | Device |
|---|---|---|---|
| Total LUT4s before packing (nextpnr count) | 68,177 (81%) | 66,255 (79%) | 83,640 |
| TRELLIS_COMB after packing | 71,431 (85%) | 69,469 (83%) | 83,640 |
| TRELLIS_FF | 54,330 (64%) | 52,717 (63%) | 83,640 |
| EBR | 178 | 180 | 208 |

## Runs

| Run | Placer | Legalisation HPWL | eng_clk estimate (MHz) | Least overused wires (pass) | Result |
|---|---|---|---|---|---|
| fill-85, seed 1 | static | 610 k to 833 k | 43.1 | 61,704 (5) | stopped after pass 6, rising |
| fill-85, seed 3 | static | 593 k to 802 k | 38.4 | 49,512 (6) | stopped after pass 7, rising |
| fill-85, seed 1, `--no-tmdriv` | static, no timing weight | 562 k to 760 k | 34.3 | 47,023 (5) | stopped after pass 8, rising |
| fill-85, seed 1 | heap | | | | no legal place for a flip-flop of the ACK request after 10,001 tries |
| e63ff6b, seed 1 | static | 527 k to 703 k | 64.1 | 38,858 (7) | stopped after pass 8, rising |
| e63ff6b, seed 2 | static | 561 k to 745 k | 55.9 | 47,999 (6) | stopped after pass 7, rising |

router2 ran on two threads in the fill-85 runs and on three in the e63ff6b runs. In each routed run the overuse fell
quickly for four or five passes and then rose again, as on c7dd53e (88%, least
66,857) and 2637863 (least 87,726). Over these runs the least overuse falls by
roughly 5,000 to 10,000 wires for each point of fill, with a wide spread between
seeds:

| Fill after packing | Least overused wires |
|---|---|
| not recorded (2637863) | 87,726 |
| 88% (c7dd53e) | 66,857 |
| 85% (fill-85, three runs) | 47,023 to 61,704 |
| 83% (e63ff6b, two runs) | 38,858 to 47,999 |

router2's congestion maps (`--router2-heatmap`, now written by flow/pnr.sh) of
seed 3, pass 1, show the overuse spread over the whole device in 8 x 8 tile
blocks, between 150 and 3,400 overused wires a block, with no hot spot that a
region could relieve. By wire type, slice inputs and the short local wires carry
most of it:

```
467566 WIRE_TYPE_SLICE
410548 WIRE_TYPE_NONE
103156 WIRE_TYPE_V02
 91639 WIRE_TYPE_H02
 42922 WIRE_TYPE_H06
 39664 WIRE_TYPE_V06
```

The nets with the most overused wires are high-fanout selects of the engines
(`tuple_way_q`, `grant_port`, `token[]`), the constant net and `eng_rst`, each a
few hundred wires. The placer estimates are again far below the targets; the
eng_clk paths behind them are not reported by a placement-only run.

Without timing weight the placer cut the wirelength by about 8% and the least
overuse by 2,500 wires, which is not enough at this fill. The heap placer fails
before routing.

## Synthesis options tried

Three yosys mappings were tried on the group engine alone of 80c8bbe, against
the flow's `synth_ecp5 -nowidelut` (abc9):

| Mapping | Storage engine LUT4 | WAN engine LUT4 | Out of context, seed 1 |
|---|---|---|---|
| abc9, `-nowidelut` (the flow) | 8,902 | 17,152 | met (runs/engine_ooc.md) |
| abc9 with wide LUTs (no `-nowidelut`) | | 17,656 and 2,881 PFUMX | not run |
| abc9 `-dff` | | | stopped after 20 minutes in ABC |
| `abc -lut 4` in place of abc9 | 8,284 | 16,185 | 113.2 and 96.8 MHz, both missed |

The older mapper saves 5% to 7% of the engine's LUTs but misses 120 MHz by far,
so the flow keeps abc9 without wide LUTs. A 96-bit equality compare alone maps
to 126 LUT4s with abc9 and 108 with `abc -lut 4`, against 64 for the plain
two-bits-a-LUT form, which neither finds.

## Wiring

Placement seed 1 of e63ff6b was read back against the netlist
(`cells.csv` of flow/placement_dump.py, half-perimeter of every net's pins,
summed by net name; the script was a scratch one). Of a total of 530,000 tiles,
a few wide buses that cross the device take a large share:

| Bus | Nets | Half-perimeter (tiles) | Share |
|---|---|---|---|
| `ack_request`, engine to the four schedulers of its group | 1,024 | 50,849 | 9.6% |
| engine RAM write data (`state.encoded`) | 800 | 24,108 | 4.5% |
| `fifo_read_data`, port FIFOs to the movers | 512 | 17,438 | 3.3% |
| crossing registers to the ACK builders (`unit.request`) | 4,008 | 17,213 | 3.2% |
| hash table RAM outputs (`lookup.ram_out`) | 1,728 | 17,154 | 3.2% |
| debug read of a list and context (`read_intervals`, `read_context`) | 768 | 21,328 | 4.0% |

Every port sits beside its bank at the edge and every engine between its EBR rows,
so these buses run half across the device whatever the placer does. The ACK
request alone takes a tenth of all wiring to bring 511 bits to each port, for
frames that leave a byte a tx_clk cycle.

## What limits it, and next

The fill together with the wiring of the wide cross-device buses. The table
suggested that the variant would route at about 75% to 78% of the slices' LUTs,
but the next commit measured, ff0286f at 81%, came no lower than e63ff6b
(runs/full_size_ff0286f.md), and its congestion map points at the storage
lookup's one-cycle bucket compare. Narrowing the buses above, the ACK request to
a few words a cycle into each port and the debug read to one word at a time,
cuts wiring and LUTs together and is the step after the lookup.

# WAN variant with its ACK request tables in block RAM, netlist of 4104ca3

The routes of 6dde65f showed every router stuck at 88% of the LUT positions.
4104ca3 moves the eight ACK schedulers' 16 x 256 request tables from
distributed RAM into block RAM in the WAN variant, which has the block RAMs to
spare, and adds rcv_nxt to the SACK edges as they are taken in the interval
unit. We placed and routed it with the flow's defaults and with the variants of
the earlier attempts, six seeds side by side:

    NETLIST=build/wan/net_4104ca3.json bash flow/pnr.sh wan <seed>

No run reached a legal placement, so there are no clock figures and no
placement picture.

## Resources after packing

| Resource | 6dde65f | 4104ca3 |
|---|---|---|
| TRELLIS_COMB | 73,817 (88%) | 70,470 (84%) |
| TRELLIS_FF | 59,636 (71%) | 60,017 (72%) |
| TRELLIS_RAMW | 1,266 | 754 |
| DP16KD | 137 (66%) | 201 (97%) |

Synthesis gave 50,124 LUT4, 6,068 CCU2C, 754 TRELLIS_DPR16X4, 187 DP16KD and
14 PDPW16KD. The interval units fell by 156 and 122 LUT sites in place, much
less than the 406 that the unit synthesized alone had promised.

## Runs

| Seed | Placer | Router | HPWL before strict legalisation | Stopped |
|---|---|---|---|---|
| 1 | static, timing-driven | router1 | 748,722 | after 95 min of strict legalisation |
| 2 | static, timing-driven | router1 | 703,760 | after 35 min of strict legalisation |
| 3 | static, timing-driven | router2, alternate weights, 3 threads | 735,434 | after 80 min |
| 4 | static, timing-driven | router2, 3 threads | 733,409 | after 35 min |
| 5 | static, no timing weight | router1 | 708,720 | after 80 min |
| 6 | static, timing-driven | router1 | 731,150 | after 95 min |

Every run spent its time in the static placer's strict legalisation of
88,250 cells ("Info: Strict legalising 88250 cells..." was the last line), with
the solver's overlap at COMB 9.7 to 10.0% and FF 2.5 to 3.1%, about as on
6dde65f. The half-perimeter wirelength before legalisation was 704,000 to
749,000, where the seeds of 6dde65f had 561,000 to 592,000. With 201 of 208
block RAMs in use, the 64 table RAMs sit wherever an EBR site is free, and
their 256-bit write and read buses run from the ports at the die's edges to
the EBR rows.

## The same netlist with distributed tables

To tell the block RAMs' effect from the fill, we built the RTL of 473026e once
more with the WAN tables in distributed RAM, in a scratch tree that is not
committed, and placed it on seeds 1 and 6. It packs to 73,342 TRELLIS_COMB
(87.7%), 137 DP16KD and 1,266 TRELLIS_RAMW. Its wirelength before
legalisation was 608,232 and 598,787, close to 6dde65f's.

Both seeds stalled in the same step ("Info: Strict legalising 86528 cells...")
and were stopped after 90 minutes of it. The block RAMs are therefore not what
stops the legalisation. The static placer's strict legaliser has no bound on its
search for one cell, and at 84 to 88% of the LUT positions with 72% of the
flip-flops it no longer ends within the time a run can be given. On 6dde65f it
ended on two seeds of four that we waited for.

## What follows

The block-RAM tables take 3,347 LUT positions off the WAN variant but add a
fifth to its wirelength, and neither form legalises with the static placer at
this fill. The WAN variant stays unrouted. It needs a larger cut of the group
engines, which hold half of the overused wires in every router2 run, or a
placer that legalises at 84 to 88%.

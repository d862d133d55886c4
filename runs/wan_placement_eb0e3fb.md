# WAN placement attempts on eb0e3fb

The WAN netlist of eb0e3fb packs to 72,232 TRELLIS_COMB (86% of the LUT
positions) and 63,005 TRELLIS_FF (75%). Earlier runs of the static placer sat
in strict legalisation for 56 and 70 minutes and the heap placer found no legal
place for a flip-flop (runs/full_size_eb0e3fb.md). We tried the three placers
that nextpnr has and a netlist with fewer flip-flop control sets. None reached
a legal placement, so the WAN variant has not been routed.

| Run tag, seed | Netlist | Placer | Outcome |
|---|---|---|---|
| `-nt`, 3 | eb0e3fb | static, no timing weight | in strict legalisation of 88,581 cells from 5 minutes after the start, stopped 76 minutes later |
| `-heapnc`, 1 | eb0e3fb | heap, no timeout for a cell, no control-set awareness, no timing weight | did not finish the legalisation of its first analytic pass in 26 minutes, stopped |
| `-sa`, 1 | eb0e3fb | simulated annealing, no timing weight | its random initial placement stopped at 101,000 of 136,481 cells and had not moved 14 minutes later, stopped |
| `-srst8`, 1 | eb0e3fb, `dfflegalize -minsrst 8` | static, timing-driven | in strict legalisation of 88,696 cells for 61 minutes, stopped |
| `-srst8nt`, 2 | eb0e3fb, `dfflegalize -minsrst 8` | static, no timing weight | in strict legalisation of 88,696 cells for 65 minutes, stopped |

The annealing placer's initial placement binds each cell to a random free
position that the architecture accepts, so it stopping at 74% of the cells is
the plainest sign that the device rejects the remaining cells' control signals
at this fill, not that the placers' quality falls short.

## Flip-flop control sets

nextpnr accepts the flip-flops of one logic tile (eight flip-flops, four
slices) only when they share their clock and LSR net, and the two of a slice
only with the same clock enable. Counted from the synthesized netlists with a
scratch script, the least number of tiles that the flip-flops alone need is:

| Netlist | FFs | (clock, LSR) groups | Least tiles for FFs | (clock, LSR, CE) groups | Least slices for FFs |
|---|---|---|---|---|---|
| storage, 44047a2 | 49,027 | 600 | 6,472 of 10,455 (62%) | 1,749 | 24,998 of 41,820 (60%) |
| WAN, 44047a2 | 63,069 | 661 | 8,251 (79%) | 1,807 | 32,012 (77%) |
| WAN, `-minsrst 8` | 63,092 | 273 | 7,992 (76%) | 1,439 | 31,891 (76%) |
| WAN, `-minsrst 8 -mince 4` | 63,086 | 259 | 7,972 (76%) | 1,094 | 31,767 (76%) |

`-minsrst 8` turns the sync resets of groups of fewer than eight flip-flops
into LUT logic (254 more LUT4s, 49,613 in all). It removed 388 small groups,
264 of them of one or two flip-flops, each of which held a whole tile's
flip-flop positions, but it did not make the placement legal, so the flow was
not changed. The storage netlist of c7dd53e placed at 87% of the LUT positions
with 56,199 flip-flops (runs/full_size_c7dd53e.md); the WAN netlist has 7,000
more, and eng_clk alone needs 5,303 tiles of flip-flops.

## What limits it

The WAN netlist needs fewer LUT positions and flip-flops together. The largest
candidates are the ACK schedulers' request tables, 512 TRELLIS_DPR16X4 or
3,072 LUT positions over eight ports, which could move into block RAM in the
WAN variant alone (137 of 208 EBRs are used, and the tables would take 64 at
36 bits a row), and the debug read result holders (940 LUT sites and 1,159
flip-flops a group in WAN against 289 and 389 in storage). Neither was tried:
the scheduler's table is read without a clock edge on the ACK path, so a block
RAM adds a cycle to every ACK and changes the hand-off, and the holders keep a
whole list for the register bus.

Not run: a WAN route of any kind, timing of the WAN variant, and the `-mince`
netlist in the placer.

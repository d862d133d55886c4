# Fewer flip-flops in the WAN variant, 3675e5f

The WAN netlist of eb0e3fb had no legal placement, and its flip-flops alone
needed 79% of the logic tiles (runs/wan_placement_eb0e3fb.md). Counted by the
name of each flop's output with a scratch script, the two largest holders
that exist only because of the sixteen-entry list were these, a group each:

| Holder | FFs a group |
|---|---|
| held copy of the list for the four-cycle list write (engine_state) | 696 |
| debug read result, 36 words (read_result) | 1,159 |

Two changes remove them.

- The write-back register in engine_receive loads only in step 8 and has no
  reset, so it holds the result for a whole slot, past the next request's
  forwarding decision (step 11) and the last group of the WAN list write
  (step 14). The list write takes its groups from it directly.
- The engine now signals read_start in the first step of an EV_READ's
  update. Its read state holds from there to read_valid in step 9, and the
  read result unit copies it a row of four words a cycle into the hidden half
  of a distributed RAM, which read_valid makes the shown half.

## Synthesis, WAN variant

| Netlist | TRELLIS_FF | LUT4 | CCU2C | TRELLIS_DPR16X4 | FFs a group | LUT positions a group |
|---|---|---|---|---|---|---|
| 9c900d2 | 63,093 | 49,354 | 6,192 | 1,138 | 12,289 | 14,483 |
| 3675e5f | 59,391 | 49,741 | 6,200 | 1,266 | 10,442 | 14,918 |

The flip-flops fall by 3,702 and the LUT positions rise by about 900: the
read result's write multiplexer of nine rows and its 32 RAM cells a group.
The storage netlist goes from 49,051 to 48,291 flip-flops, with 40,916 LUT4
against 40,929 and 1,202 TRELLIS_DPR16X4 against 1,138.

## Checks

The engine testbench passes 15 cases (WAN) and 14 (storage) and now fails if
the read state changes between read_start and read_valid. The register bus
testbench runs in both variants and interrupts twelve copies with a reset; it
passes in both. With the copy planted to write the shown half and read_valid
no longer switching halves, it failed with 96 errors in the WAN variant
(`ERROR: result word 0 of group 0 reads 73361ca2, expected 238faa9a`), so it
sees a result that a reset left half copied. The top-level testbench passes
all 21 scenarios in both variants.

## Placement

The WAN variant placed for the first time. The static placer without timing
weight (seed 1, run tag `-rr`, netlist of 3675e5f) entered strict
legalisation of 85,492 cells five minutes after the start, against 88,581 for
eb0e3fb, and finished it in about ten minutes:

    Info: HPWL after legalise: 888079.000000 (delta: 327063.125000)
    Info:   at iteration #38: temp = 0.000000, timing cost = 0, wirelen = 758625
    Info: Routing 345416 arcs.

It packed to 73,451 TRELLIS_COMB (87%) and 59,304 TRELLIS_FF (70%). The
placement's estimates, before any routing, were eng_clk 36.0 MHz, host_clk
51.4, sdram_clk 55.7, tx_clk 102.7, the receive clocks 57.7 to 101.4 and
host_clk_l 187.0; the wire length is 46% above the storage placement of
eb0e3fb (519 k). router1 had started on the 345,416 arcs when this was
recorded, and the route was stopped unfinished, so the WAN variant has no
route and no routed timing.

![placement, seed 1](wan_flops_3675e5f_placement.png)

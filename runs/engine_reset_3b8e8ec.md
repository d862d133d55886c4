# eng_clk reset in a request's write pass

## Cause

The context RAM write of a request is started by row 0 of its write pass and
goes through engine_state's `context_write` and `context_address`, which have
no reset. The data came from `writeback_context`, loaded one step later from
the step shift register, which an eng_clk reset clears. A reset in the cycle
between the two let the RAM write land with the previous request's context at
the cut request's index (cycle 16 of a storage request, 19 of a WAN request).
An index never installed then became valid and got EVC_FAILED and EVC_REMOVED
from the walk, or an installed index was left empty and got neither. In WAN a
reset later in the pass also stopped the four-row list after some rows.

## Fix

72dec3a runs the write pass from a shift register of its own, without reset,
once its first step has come, so the index takes the context and every row of
its own request, and a request stopped earlier writes nothing. The hash clear
after a reset holds the next grant back by 512 (WAN) or 2,048 (storage)
cycles, and a simulation check in engine_receive fails if a request reaches
its update while a pass cut by a reset still runs. 3b8e8ec also clears the
debug read flag in reset: with a reset of three cycles ending inside the pass,
72dec3a let the last rows of an EV_READ leave without the first ones.

## Test

`make -C tb/engine VARIANT=v test-reset` (tb/engine/tb_engine_reset.sv, test
plan section Engine resets), 144 trials a variant, the new testbench added to
a `git archive` of each commit:

| Commit | Storage | WAN |
|---|---|---|
| d1fab9a (before) | FAIL, 11 of 144: offsets 4, 16, 28 | FAIL, 10 of 144: offsets 7, 19, 20, 31 |
| 72dec3a | PASS | FAIL, 2 of 144: 3-cycle resets at offset 31 (debug read) |
| 3b8e8ec | PASS, also with `+seed=2` and `+seed=3` | PASS, also with `+seed=2` and `+seed=3` |

First failing lines on d1fab9a:

    strict reset 20 cycles, offset 4: FAIL (1 errors): index 100 got no record where the state at the reset was installed
    strict reset 20 cycles, offset 16: FAIL (1 errors): index 6 got EVC_FAILED and EVC_REMOVED where the state at the reset was free
    (WAN) debug read of index 3: a released index reads valid 0, removing 0 and 5 list entries

The last line is the part-written WAN list: a removal cut after its first row.
On 72dec3a, WAN:

    strict reset 3 cycles, offset 31: FAIL (2 errors): debug read row 3 where row 0 was due

The engine cases pass on 3b8e8ec in both variants (30 storage and 32 WAN, the
rest not applicable). The top-level reset scenarios of CI place each eng_clk
reset at one phase and did not fail on d1fab9a; no top-level scenario was
written for this defect.

A reading of the other units for the same cause (a write whose parts come
from different steps of a sequence that a reset can cut) found none. It found
three other reset hazards, listed in the known issues: resets split between
units on their asserting edge in the SDRAM unit and the host link, a port's
request crossing cleared with a skew between its two sides, and the event
staging words cleared by a reset the host did not request.

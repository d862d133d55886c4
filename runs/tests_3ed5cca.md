# CI run of 3ed5cca

`.ci/run` on a fresh clone of 3ed5cca with an empty HOME
(`env -i PATH=$PATH HOME= CI=true bash .ci/run`), 00:07 to 00:34 UTC, about 27
minutes on the shared machine beside eight place-and-route runs, two four-state
runs and a netlist build.

```
PASS pytest (100 s)
PASS lint-storage (29 s)
PASS lint-wan (32 s)
PASS link (274 s)
PASS regs-storage (105 s)
PASS regs-wan (114 s)
PASS events (203 s)
PASS scheduler (762 s)
PASS ack (70 s)
PASS port (140 s)
PASS engine-storage (142 s)
PASS engine-wan (142 s)
PASS top-storage (837 s)
    top storage: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS top-wan (838 s)
    top wan: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS pack-storage (774 s)
PASS pack-wan (793 s)
PASS planted-faults (1593 s)
17 passed, 0 failed
```

The top-level set has 41 scenarios in each variant, eight more than 019f11c
(runs/reset_defects_3ed5cca.md), and no listed miss. The storage plants now
include stream, control and own_frame.

Packed in the CI run:

| | Storage | WAN |
|---|---|---|
| TRELLIS_COMB | 65,932 (78.8%) | 66,781 (79.8%) |
| TRELLIS_FF | 50,409 (60.3%) | 50,871 (60.8%) |
| DP16KD | 192 of 208 | 200 of 208 |
| TRELLIS_RAMW | 1,383 | 1,115 |

Against 019f11c the mends add 771 LUT cells in storage and 786 in WAN (the
verdict position and its record-word queue in each port, summary_request, the
read queue resume and the control queue's first-word search) and 225 flip-flops.

# CI run of e3c0643

`.ci/run` on a fresh clone of e3c0643 with an empty HOME
(`env -i PATH=$PATH HOME= CI=true bash .ci/run`), 06:49 to 07:16 UTC on 25
December, about 27 minutes on the shared machine beside eight place-and-route
runs, two netlist builds and two four-state runs.

```
PASS pytest (58 s)
PASS lint-storage (22 s)
PASS lint-wan (21 s)
PASS link (155 s)
PASS regs-storage (59 s)
PASS regs-wan (62 s)
PASS events (113 s)
PASS scheduler (927 s)
PASS ack (33 s)
PASS port (69 s)
PASS engine-storage (371 s)
PASS engine-wan (208 s)
PASS top-storage (958 s)
    top storage: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS top-wan (953 s)
    top wan: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS pack-storage (963 s)
PASS pack-wan (966 s)
PASS planted-faults (1603 s)
17 passed, 0 failed
```

The engine steps now run the reset testbench after the cases (144 trials a
variant, 0 failed; runs/engine_reset_3b8e8ec.md). The same CI on 72dec3a, before
the testbench and the debug read change, passed 17 of 17 in about 19 minutes
on a less loaded machine.

Packed in the CI run:

| | Storage | WAN |
|---|---|---|
| TRELLIS_COMB | 65,908 (78.8%) | 66,860 (79.9%) |
| TRELLIS_FF | 50,411 (60.3%) | 50,877 (60.8%) |
| DP16KD | 192 of 208 | 200 of 208 |
| TRELLIS_RAMW | 1,383 | 1,115 |

Against 3ed5cca the flip-flop counts rise by 2 (storage) and 6 (WAN), where
the write pass register has 1 and 3 bits, and the LUT cell counts move by -24
and +79.

CI of 6bc1dc9 (run records and documents after e3c0643) on a fresh clone with
an empty HOME passed 17 of 17 with 41 top-level scenarios a variant, 09:56 to
10:16 UTC, about 20 minutes with no other run on the machine.

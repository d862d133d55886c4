# CI run of 501907b

`.ci/run` on a fresh clone of 501907b with an empty HOME
(`env -i PATH=$PATH HOME= CI=true bash .ci/run`), 15:35 to 15:54 UTC on 25
December, about 19 minutes on the shared machine beside two syntheses and then
eight place-and-route runs.

```
PASS pytest (55 s)
PASS lint-storage (22 s)
PASS lint-wan (20 s)
PASS link (131 s)
PASS regs-storage (55 s)
PASS regs-wan (58 s)
PASS events (93 s)
PASS scheduler (360 s)
PASS ack (39 s)
PASS port (64 s)
PASS engine-storage (211 s)
PASS engine-wan (152 s)
PASS top-storage (427 s)
    top storage: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS top-wan (426 s)
    top wan: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS pack-storage (387 s)
PASS pack-wan (385 s)
PASS planted-faults (1102 s)
17 passed, 0 failed
```

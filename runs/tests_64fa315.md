# CI run of 64fa315

`.ci/run` on a fresh clone of 64fa315 with an empty HOME
(`env -i PATH=$PATH HOME= CI=true bash .ci/run`), 19:01 to 19:16 UTC on 25
December, about 15 minutes on an otherwise idle machine. 64fa315 differs from
501907b by a report tool, the record FIFO testbench's time limit, run records and
documents.

```
PASS pytest (29 s)
PASS lint-storage (6 s)
PASS lint-wan (8 s)
PASS link (79 s)
PASS regs-storage (29 s)
PASS regs-wan (31 s)
PASS events (56 s)
PASS scheduler (260 s)
PASS ack (21 s)
PASS port (32 s)
PASS engine-storage (143 s)
PASS engine-wan (100 s)
PASS top-storage (324 s)
    top storage: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS top-wan (323 s)
    top wan: 41 passed, 0 failed, 0 listed misses, 0 not applicable
PASS pack-storage (291 s)
PASS pack-wan (297 s)
PASS planted-faults (893 s)
17 passed, 0 failed
```

# CI run of 019f11c

`.ci/run` on a fresh clone of 019f11c with an empty HOME
(`env -i PATH=$PATH HOME= CI=true bash .ci/run`), 02:19 to 02:40 UTC, about 21
minutes on the shared machine while eight place-and-route runs started beside it.

```
PASS pytest (50 s)
PASS lint-storage (20 s)
PASS lint-wan (19 s)
PASS link (133 s)
PASS regs-storage (52 s)
PASS regs-wan (53 s)
PASS events (101 s)
PASS scheduler (470 s)
PASS ack (35 s)
PASS port (61 s)
PASS engine-storage (75 s)
PASS engine-wan (72 s)
PASS top-storage (392 s)
    top storage: 33 passed, 0 failed, 0 listed misses, 0 not applicable
PASS top-wan (393 s)
    top wan: 33 passed, 0 failed, 0 listed misses, 0 not applicable
PASS pack-storage (507 s)
PASS pack-wan (513 s)
PASS planted-faults (1253 s)
17 passed, 0 failed
```

The scheduler testbench keeps its two listed misses (runs/scheduler_tb.md) and
now includes the owed register testbench. The top-level set has 33 scenarios in
each variant and no listed miss: latency_three passes in storage with its third
ACK marked as the wire limit.

Packed in the CI run:

| | Storage | WAN |
|---|---|---|
| TRELLIS_COMB | 65,161 (77.9%) | 65,995 (78.9%) |
| TRELLIS_FF | 50,184 (60.0%) | 50,646 (60.6%) |
| DP16KD | 192 of 208 | 200 of 208 |
| TRELLIS_RAMW | 1,359 | 1,091 |

`tb/top/run.py` now fails a run whose simulation log holds a `%Error` line. It
was seen to fail once on a stand-in simulator that prints one line
`[1000] %Error: tb_top.sv:10: Assertion failed in TOP.tb_top` and exits with 0:
`FAIL top/smoke storage 1 simulation errors`.

# Event multiplexer testbench

`tb/events/tb_event_mux.sv` drives the two `event_mux` instances, GROUP 0 and GROUP 1,
as the top level connects them. Each has its own register and release sources, its own
reset and its own event_ready, and both share one credit source whose ready is the OR of
the two credit readies. Every source holds valid and data until it is taken. The
testbench samples at the falling edge and changes its inputs just after the rising
edge. We ran it on the unit of 6dde65f, in which a release and a credit each wait in a
one-entry register of their own and the register event is offered from the register
bus's flops. It was built with Verilator 5.046 (`--binary --timing -j 2`) and run with
`make -f tb/events/events_tb.mk test-events`, which builds in `build/tb_events/` in
about 84 s and runs in under a second.

The testbench keeps a model of what each group holds, fed only by the handshakes it
sees. The checks, with their sources:

- Every release and credit taken leaves the unit exactly once, unless a reset of that
  group comes first. A register event must arrive whole. An EV_CREDIT must carry
  conn = cid[10:0], window_edge, snd_nxt and window_update, and an EV_RELEASE its conn
  (specification, section Events, event table, and the credit table in section Return
  direction). Fields that an op does not use are not compared.
- In every cycle, the event on offer is the held release if there is one, else the held
  credit, else the register event, and nothing is offered when none of them is there
  (specification, section Events, and interface, section Requests that meet). The order
  is among held events, so a credit taken before a release arrives is still given after
  that release.
- register_ready is high only with event_ready high and with no release or credit on
  offer, and the register event is taken from its source exactly when the engine takes
  it (interface, section Register port, where a read result is in place once a read of
  event_go shows the event taken). A register_ready with nothing on offer and no
  register event staged is allowed.
- A credit whose cid[11] names the other group is never taken, and the other sources of
  the group go on beside it (specification, section Return direction).
- During reset, event_valid and every ready are low (specification, section Resets and
  faults). Resets of 1 to 16 cycles fall on each group at random, alone or together,
  and each directed reset ends with one source or all three on offer.
- The rest come from the valid/ready convention and the unit's intended design, not
  from the specification. While a release is held, release_ready is low, and otherwise
  it is high. The same holds for credit_ready and a credit of the group. An event left on offer stays, unchanged, until taken,
  except that an event of a higher source, held since, may replace it. With event_ready high
  and work on hand, an event is given in at least one of every two cycles.
- With event_ready high and sources offering every cycle, each window of 1,000 cycles
  (after 16 to settle) gives at least 500 events, the rate at which a holding register
  refills. Beside a continuous stream of credits or of releases, register events must
  also come at most two cycles apart, because a holding register is empty in the cycle
  after its event is taken. With releases and credits both continuous, the register
  event may starve, which the order allows, and the window counts releases alone.

The run fails unless every group delivers at least 2,000 events of each kind, sees at
least 500 of each meeting (a release given over a waiting credit or register event, a
release given ahead of a credit held before it, a credit over a waiting register event,
an event given beside the other group's credit, a release that replaced an event on
offer) and 50 resets ending with work on offer, and all 17 throughput windows run and
meet their rate. Each check prints its first five failures and a count at the end.

## Results

The hold check was first written to allow only a release to replace an event on offer.
The unit failed it on every seed (1,895, 2,414 and 2,425 times on seeds 1 to 3), always
in one case: a register event is on offer with event_ready low, a credit of the group
arrives, the empty credit register takes it, and in the next cycle the held credit goes
ahead of the register event. That follows the order of the specification, which puts
register events behind host credits, and it is harmless to the engine, which captures
the event in the cycle that it takes it, and to the register bus, which sees
register_ready only when its own event is taken. Making credit_ready wait while a
register event is on offer would hold up the shared credit stream, the other group's
credits with it. The rule now lets an event of a higher source, held since, replace
the one on offer (a release replaces a credit or register event, a credit a register
event), and every seed passes.

| Seed | Outcome | Cycles | Group 0 (register, credit, release) | Group 1 (register, credit, release) |
|---|---|---|---|---|
| 1 | pass | 215,537 | 38,911, 25,204, 44,019 | 29,561, 22,999, 39,519 |
| 2 | pass | 215,516 | 37,745, 18,377, 39,130 | 30,262, 30,262, 38,197 |
| 3 | pass | 216,392 | 44,124, 17,734, 37,384 | 32,743, 30,872, 41,411 |

Seeds 2 and 3 were run on the built binary with `+seed=N`. From the seed 1 log:

```
THROUGHPUT releases: group 0 gave 500 events (0 register events, 0 credits, 500 releases) in 1000 cycles
THROUGHPUT group 0 register events and credits: group 0 gave 1000 events (500 register events, 500 credits, 0 releases) in 1000 cycles, register events at most 2 cycles apart
GROUP 0: 28568 releases given over a waiting credit or register event, 2748 of them ahead of an earlier credit, 13316 credits over a waiting register event, 43699 events beside a credit of the other group, 5722 releases replaced an event on offer
PASS seed 1, 215537 cycles, group 0: 38911 register events, 25204 credits, 44019 releases, group 1: 29561 register events, 22999 credits, 39519 releases, 17 throughput windows at one event every two cycles or better
```

All 17 throughput windows met their rate. Register events alone come one a cycle, and
releases or credits alone one every two cycles. The earlier version of the unit, with
every chosen event in a two-entry skid stage, passed the earlier testbench.

## Planted faults

Each fault was put in a copy of `rtl/top/event_mux.sv` of 6dde65f under
`build/tb_events/planted/` and built with `make -f tb/events/events_tb.mk test-events
EVENTS_TB_MUX=build/tb_events/planted/event_mux_<fault>.sv
EVENTS_TB_BUILD=build/tb_events/planted/<fault>`, seed 1, with the testbench as it now
stands. Every fault failed the run, and `make` stopped at the PASS grep.

| Fault | Change | Outcome |
|---|---|---|
| priority | a register event offered ahead of a held credit, take_credit and register_ready changed to match | 96,953 failures: `ERROR cycle 44: group 1 has register_ready high while it offers a credit` |
| credit_group | credit_ready gated by credit_valid in place of the group bit | 104,709 failures: `ERROR cycle 4: group 0 took credit cid a2e of the other group` |
| valid_reset | event_valid not gated by rst | 4,416 failures: `ERROR cycle 1: group 0 shows an event during reset` |
| register_ready | register_ready not gated by a held credit | 59,721 failures: `ERROR cycle 44: group 1 has register_ready high while it offers a credit` |

## Not checked

- Fields of an EV_CREDIT or EV_RELEASE outside those that the op uses.
- How long a register event waits behind releases and credits that keep coming. The
  order allows it to wait without bound, and only the two-cycle gap beside a single
  paced source is checked.
- event_ready in the engine's own rhythm of one slot in 12 cycles. It is drawn at
  random, at rates down to one cycle in 16.
- The WAN build. `event_t` and `credit_t` are the same in both variants.
- The path from an event_go write through the engine to a read result. It needs the
  top-level testbench with the engine holding off events.

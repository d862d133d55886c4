# Host link and register bus paths of 501907b

On the layout of 3b8e8ec only the committed storage seed met every clock
(runs/full_size_route_3b8e8ec.md). 501907b changes the units on the paths that
limited the other seeds; the layout that follows is in
runs/full_size_route_501907b.md.

## What changed

| Path on 3b8e8ec | Seeds | Change in 501907b |
|---|---|---|
| replay `stage_valid` through the framer's close and next ready into `stage_load`, six LUT levels, crossing between stage and framer twice | 3, 4 | stage and spare became a two-entry queue whose entry loads come from its own state and the framer's registered ready; the framer's decisions end in its own `ready` flop |
| intake `mover[m].head` through an eight-way OR of the match and a decode of summary bits into `offer_entry`, seven levels | 2 (and seed 1 at 6.25 ns) | hit and kind flags of each waiting summary registered beside the match; the compare and OR built from kept four-input steps |
| register bus reset copy through the write and snapshot decode into `event_stage`, 10.16 ns of routing | 2 (eng_clk) | the word a write loads decoded as the write is registered, one flag a word |
| transmitter running CRC (named as the next host_clk limit) | none on 3b8e8ec | the CRC returns to its preset outside frames, so no preset select lies in its XOR trees |

Each change keeps the cycle behaviour of its unit; `make test-link` and
`make test-regs` (both variants) pass, and CI passes on 501907b
(runs/tests_501907b.md).

## LUT levels

`python3 tools/logic_depth.py build/VARIANT/toe_top.json --clock host_clk --min 6`
on the netlists that the place and route runs used. Lines of the report with six
levels or more (one a register, flop input and start), by unit:

| Netlist | 8 levels | 7 levels | 6 levels |
|---|---|---|---|
| 3b8e8ec storage | none | intake 2 | intake 8, lanes_rx 6, transmit 4, return layer 3, replay 1 |
| 501907b storage | none | intake 1 (record crossing count), transmit 1 (prefetch FIFO pointer) | lanes_rx 5, transmit 4, intake 3, return layer 2 |
| 3b8e8ec WAN | intake 2 | intake 2 | intake 10, lanes_rx 4, transmit 3, return layer 2 |
| 501907b WAN | intake 1 (record crossing count) | transmit 1, intake 1 | intake 5, transmit 4, lanes_rx 4, return layer 2 |

The replay stage load, the intake offers and ready, and the transmitter CRC are no
longer among them. The synthesis mapper relaxes any cone up to the depth that its
deepest path sets, so which endpoints land at six or seven levels changes from one
netlist to the next; the figures above are of these two netlists only. The levels
count logic only; the routed delays are in the place and route record.

## New simulation checks, each seen to fail once

Each check was run with one fault planted in a copy of the RTL of 501907b:

| Check | Planted fault | Run | Result |
|---|---|---|---|
| link_replay: registered ready and entry loads against the framer and queue state | entry 1 loads whenever the queue is not full | `make test-link-frames` | `$fatal`: the registered ready or an entry load differs from the framer and queue state |
| link_intake: hit and kind flags against the match and the summary | the registered hit held at zero | `make test-link-intake` | `$error`: mover 0 hit or kind flags of summary 1 disagree with its match or summary |
| reg_bus: registered decodes against the write address | the go flag decoded from the snapshot address | `make test-regs VARIANT=storage` | `$error`: a command decode disagrees with the write address |
| link_transmit: the running CRC at its preset at every head | the CRC kept running outside frames | `make test-link-frames` | `$error`: a head found the running CRC away from its preset |

The record FIFO testbench had no time limit: a fault that stops the FIFO left it
waiting for ever. It now fails at 10 ms of simulated time, 35 times a passing run
(282 us). With a planted fault that stops the fetch after 600 words it fails with
`FAIL: 600 of 20000 words read when the time limit of 10 ms ran out`, and the
unchanged RTL passes (f5459d3). The other host link testbenches were not read for
the same weakness.

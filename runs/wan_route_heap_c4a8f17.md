# WAN route with the heap placer, c4a8f17

The static placer legalises the WAN netlist in about 16 minutes, but router1
then clears arcs too slowly to finish in a session (runs/full_size_route_7beda86.md).
We placed the WAN netlist of c4a8f17 with the heap placer and its defaults
instead (`PLACER_ARGS='--placer heap' bash flow/pnr.sh wan 1`), to see whether
its spreading leaves the router less congestion.

The heap placer legalised the design (77% of the LUT sites) and its annealing
refinement took 447 s. Router1 then started with 303,890 arcs, about the same
as after the static placer, and cleared them no faster:

| Routing time | Static, seed 2 of 7beda86, arcs left | Heap, seed 1 of c4a8f17, arcs left |
|---|---|---|
| 30 min | 133,897 | 148,186 |
| 60 min | 112,240 | 120,854 |
| 90 min | 98,409 | 105,200 |

We stopped the run after 91 minutes of routing with 104,374 arcs left, to free
the core for the release runs. The two netlists differ (c4a8f17 has the
full-rate intake and the owed register), so the comparison is of the placers
only in outline.

## Where the congestion is

The router2 congestion reports of the 7beda86 runs (seed 1, iteration 6),
summed by net name, put the largest shares on the ACK request path from the
engines to the ports, not on the interval unit:

| Nets | Overuse |
|---|---|
| `g_port[].unit.handoff_request[]` | 7,632 |
| `g_group[].engine.row_write_data[]` | 4,892 |
| `ack_word[]` | 3,153 |
| `g_port[].unit.transmit.current[]` | 2,836 |
| `g_port[].unit.scheduler.request_row[]` | 2,733 |
| `fifo_read_data[]` | 2,610 |
| `g_group[].engine.install_tuple[]`, `lookup.held_tuple[]` | 2,310, 2,309 |

The WAN ports read their ACK requests from scheduler tables in EBRs, while
the storage variant keeps them in distributed RAM inside each port. A likely
reason is that the table EBRs sit in the EBR rows away from the port logic at
the die edges, so the request words cross the die; we did not check where the
placer put them. A narrower request path
(the request sent in beats, or the tables moved back into the ports) is the
next candidate, but it would add cycles to an ACK path that has no margin left
in the WAN variant (specification, ACK latency), so it was not tried here.

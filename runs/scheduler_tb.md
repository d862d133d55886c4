# ACK scheduler testbench

`tb/scheduler/tb_ack_scheduler.sv` drives one `ack_scheduler` (eight entries,
GROUP_PORT 2) as the engine and the transmit side of a port would. A request is a head
word with ack_valid and ack_urgent (conn in bits 254:244, peer_mac to blocks in bits
243:0, bit 255 random) followed by its SACK word in the next cycle. Between requests
the word and ack_urgent carry random values. The transmit side is modelled in eng_clk:
transmit_wants toggles at random or is held, handoff_ready is low in the cycle after a
hand-off and while the model's crossing register holds a request, and a consumer takes
that request after a random delay (1 to 800 cycles) and frees the register 1 to 4
cycles later. crossing_hold comes alone or around every rst, and it empties the model's
crossing register. The testbench samples at the falling edge and changes its inputs
just after the rising edge. The variant comes from `+define+TOE_WAN` through the WAN
localparam of `toe_pkg`, so the WAN build has the block RAM table and the storage build
the distributed one.

The random traffic keeps to the engine's pace: requests at least one 12-cycle slot
apart, and a non-urgent request only while ack_full is low, except for a chosen share
that is sent anyway. Connections come from pools of 4 to 40, so the table fills,
entries are replaced and displaced, and resets and crossing holds fall in the middle of
traffic. Directed cases send requests as close as two cycles apart.

## Checks

A model of the eight entries (connection, urgency, age and the whole request) is fed
only by the requests that the testbench sends and by the hand-offs it sees. It places
a request as the placement table of the specification, section ACK scheduler, says:

- A request of a connection in the table replaces the entry, which is urgent if either
  is and becomes the youngest only when it turns urgent.
- Otherwise the request takes a free entry and is the youngest.
- In a full table it displaces the oldest non-urgent entry, or the oldest urgent one
  when none is non-urgent, and the displaced request is lost.

| Check | Rule | Source |
|---|---|---|
| ack_full | high while rst or crossing_hold is high or all eight entries are in use, low otherwise, in every cycle | section ACK scheduler, first bullet |
| hand-off content | port, conn, urgent, the head fields and the SACK blocks equal the latest request placed for the connection, with the entry's urgency | placement table and section ACK request |
| hand-off of no placed request | every hand-off names a connection with an entry, so nothing is invented, handed off twice or brought back after displacement or reset | placement table |
| oldest urgent first | with an urgent entry in the table, the hand-off is the oldest urgent entry | second bullet |
| non-urgent only while idle | a non-urgent hand-off has transmit_wants high in its cycle or the one before | second bullet |
| no move beside an arrival | no hand-off in the cycle of a head word or in the two after it | second bullet |
| hand-off as soon as free | an urgent entry, or any entry while transmit_wants is high, is handed off by the second of two cycles in each of which handoff_ready is high and no head word came in that cycle or the two before | second and third bullets |
| held row until taken | conn and the head fields on handoff_request stay unchanged from the hand-off until the consumer takes the request | third bullet |
| urgent_waiting | high exactly when an urgent entry is in the table or an urgent head word is on the bus, not checked during rst | last bullet |
| end of run | after a drain the model is empty, ack_full, urgent_waiting and handoff_valid are low, and every counted case reached its minimum | testbench |

Some of these rest on our reading and not on words of the specification:

- An entry counts for ack_full from the cycle after its head word, in which its first
  row is written, and it is in use until the edge of its hand-off. The specification
  says "one being placed included" and places the writes in the two cycles after the
  search.
- The two-cycle bound of "hand-off as soon as free" and the one-cycle allowance on
  transmit_wants come from "a move takes two cycles". The specification gives no bound
  for a non-urgent entry, and we hold it to the same one.
- The held row check reads "holds still until the transmit side has taken the request"
  as applying to conn and the head fields on handoff_request.
- handoff_ready low during crossing_hold, and crossing_hold around every rst, follow
  the valid/ready convention and the reset rule that no port takes a transfer while the
  logic behind it is in reset.

The directed cases are:

- a lone urgent request into an empty table with the crossing register free and the
  transmit side busy, and a lone non-urgent one with it idle (the storage and WAN
  builds both hand off 4 cycles after the head word);
- the crossing register freed 1 to 7 cycles after an urgent request arrives;
- two requests of one connection two cycles apart, in all four urgency pairs, and two
  such pairs beside an older non-urgent entry with the transmit side busy;
- a full non-urgent table with an urgent stranger, a non-urgent request that comes
  anyway, entries promoted out of age order, a full urgent table with two strangers in
  turn, and non-urgent requests over urgent entries, then a drain that checks the order;
- a stranger into a full table 2 to 6 cycles after a request that placed a new entry or
  replaced one, in an all-urgent and a half-urgent table;
- rst with entries waiting and a request in the crossing register, and crossing_hold
  alone, each followed by an urgent request in the first cycle after it ends.

The random part runs until cycle 400,000 in phases of 300 to 3,300 cycles with fresh
settings. The run fails unless it saw at least 200 urgent and 200 non-urgent hand-offs,
entries turned urgent, entries kept urgent under a non-urgent request, non-urgent and
urgent entries displaced, non-urgent requests into a full table and hand-offs as the
crossing register freed, and 20 requests in the first cycle after an rst and after a
crossing_hold.

## Command and results

```
make test-scheduler
```

This builds `build/tb_scheduler/storage/` and `build/tb_scheduler/wan/` with Verilator
5.046 (`--binary --timing -j 2`) and runs seeds 1, 2 and 3 of each. A run passes only
with a PASS line and no %Error, and each is limited to 600 s. SCHED_TB_RTL,
SCHED_TB_BUILD, SCHED_TB_SEEDS and SCHED_TB_JOBS select another copy of the unit, its
build folder, the seeds and the Verilator jobs. On this machine, shared with other
jobs, a build took 80 s to 2.5 minutes at `-j 2` and about 7 minutes at `-j 1`, with
the load, and a run about one second.

| Variant | Seed | Outcome | Cycles | Requests | Hand-offs (urgent) | Entries displaced |
|---|---|---|---|---|---|---|
| storage | 1 | pass | 402,755 | 26,680 | 14,976 (8,882) | 1,837 |
| storage | 2 | pass | 400,814 | 24,684 | 13,811 (7,130) | 1,938 |
| storage | 3 | pass | 402,586 | 24,543 | 14,905 (8,711) | 1,758 |
| WAN | 1 | pass | 402,032 | 24,757 | 15,092 (8,197) | 2,057 |
| WAN | 2 | pass | 402,263 | 25,137 | 14,951 (7,631) | 1,579 |
| WAN | 3 | pass | 402,343 | 24,663 | 14,901 (8,569) | 1,766 |

Every run prints the three KNOWN MISS lines of the listed misses below. The whole
target took 163 s. From the WAN seed 1 log:

```
TABLE: 968 entries turned urgent, 400 kept urgent under a non-urgent request, 1397 non-urgent and 660 urgent entries displaced
HAND-OFFS: 8197 urgent, 6895 non-urgent, 4173 as the crossing register freed, 310 lost to a crossing reset
RESETS: 339 resets (171 with a request in the first cycle after), 680 crossing holds (115 with a request in the first cycle after)
LONE REQUEST: urgent handed off 4 cycles after its head word, non-urgent 4
KNOWN MISS urgent request into a full table (8 urgent entries) 2 cycles after a new entry: 358 checks failed
KNOWN MISS urgent request into a full table (4 urgent entries) 2 cycles after a new entry: 366 checks failed
KNOWN MISS urgent_waiting low with an urgent head word and no urgent entry: 6221 cycles
PASS seed 1, WAN, 402032 cycles, 24757 requests, 15092 hand-offs (8197 urgent), 2057 entries displaced, lone urgent request handed off after 4 cycles
```

The storage PASS lines are:

```
PASS seed 1, storage, 402755 cycles, 26680 requests, 14976 hand-offs (8882 urgent), 1837 entries displaced, lone urgent request handed off after 4 cycles
PASS seed 2, storage, 400814 cycles, 24684 requests, 13811 hand-offs (7130 urgent), 1938 entries displaced, lone urgent request handed off after 4 cycles
PASS seed 3, storage, 402586 cycles, 24543 requests, 14905 hand-offs (8711 urgent), 1758 entries displaced, lone urgent request handed off after 4 cycles
```

and the WAN seeds 2 and 3:

```
PASS seed 2, WAN, 402263 cycles, 25137 requests, 14951 hand-offs (7631 urgent), 1579 entries displaced, lone urgent request handed off after 4 cycles
PASS seed 3, WAN, 402343 cycles, 24663 requests, 14901 hand-offs (8569 urgent), 1766 entries displaced, lone urgent request handed off after 4 cycles
```

## Listed misses

The unit fails two checks, and both are kept as listed misses. The second is run in
an all-urgent and a half-urgent table, so three KNOWN MISS lines are printed. The
testbench still passes with them, and it fails if a listed miss stops failing.

urgent_waiting is low in the cycle of an urgent head word when no urgent entry is in
the table, and high from the next cycle. The specification counts an urgent request
that is arriving, which we read as including its head word. In the unit urgent_waiting
is a flop, so it follows the head word by one cycle. Every lone urgent request shows it:

```
TRACE 11: rst 0 hold 0 valid 1 urgent 1 conn 010 | full 0 waiting 0 | ... | model 0 entries
TRACE 12: rst 0 hold 0 valid 0 urgent 1 conn 0b7 | full 0 waiting 1 | ... | model 1 entries
```

An urgent stranger that comes two cycles after a request that placed a new entry in a
full table displaces that new entry, the youngest, and not the oldest. In the
all-urgent case (seed 1), entries 065 to 06c are urgent, 078 arrives at cycle 1278 and
displaces 065, 079 arrives at cycle 1280 and displaces 078, and 07a at cycle 1292
displaces 066. The hand-offs then come as 067, 068 to 06c, 079, 07a, and 078 is lost:

```
LISTED cycle 1297: hand-off of conn 067 urgent 1 ... which has no entry
LISTED cycle 1315: hand-off of conn 079 (urgent 1) while conn 078 is the oldest urgent entry
```

The half-urgent table fails the same way. Gaps of 3 to 6 cycles, and a stranger two
cycles after a replacement, pass. The engine sends one request a slot, so this case
lies outside what the specification allows, but the unit is meant to take requests
two cycles apart, and its simulation check fires only for consecutive cycles. Random
traffic is kept a slot apart for this reason. In an early version of the testbench, with
random bursts two to four cycles apart, this miss showed in every run as order,
content and "no entry" failures.

## Planted faults

Each fault is in a copy of `rtl/port/ack_scheduler.sv` under
`build/tb_scheduler_fault<N>/`, run with `make -f tb/scheduler/scheduler_tb.mk
test-scheduler-<variant> SCHED_TB_RTL=build/tb_scheduler_fault<N>/ack_scheduler.sv
SCHED_TB_BUILD=build/tb_scheduler_fault<N> SCHED_TB_SEEDS=1 SCHED_TB_JOBS=1`. Every
fault failed the run.

| N | Fault | Variant | First failure | Failing checks (seed 1) |
|---|---|---|---|---|
| 1 | `!second_row` removed from `prepare` | WAN | the unit's own simulation check stops the run at 161 ns (cycle 14, the lone urgent request): `row 0 used in the cycle after its write` | the run ends with %Error and no PASS line |
| 4 | fault 1 with the unit's own simulation checks removed | WAN | cycle 14, the lone urgent request handed off 3 cycles after its head word with the block RAM's stale head row: `hand-off of conn 000 urgent 1 port 2 seq 00000000 ... which has no entry` | hand-off of no placed request 1,597, hand-off content 1,283, oldest urgent first 4,242, hand-off as soon as free 114,192, urgent_waiting 162,137, directed case 32 |
| 2 | the youngest urgent entry chosen (`oldest(urgent_set, ~older)`), for the hand-off and the displacement | storage | cycle 393: `hand-off of conn 02b (urgent 1) while conn 02a is the oldest urgent entry` | oldest urgent first 2,722, hand-off of no placed request 170, hand-off content 9, ack_full 4,221, hand-off as soon as free 31,003, urgent_waiting 41,836, directed case 12 |
| 3 | an entry takes the request's urgency when a request of its connection replaces it (`urgent[i] <= request_urgent`) | storage | cycle 300, two requests of one connection, urgent then non-urgent: `hand-off of conn 028 urgent 0 ... expected conn 028 urgent 1` | hand-off content 87, oldest urgent first 836, hand-off of no placed request 25, ack_full 697, hand-off as soon as free 2,607, urgent_waiting 10,081, directed case 3 |

Fault 1 is caught first by the unit's own check, so fault 4 removes that check to show
that the testbench catches the early read by itself. The storage table reads its rows
asynchronously, and fault 1 was not run there. Each fault run took about 7.5 minutes,
nearly all of it the build at `-j 1`.

## Owed register

`tb/scheduler/tb_owed.sv` drives one `group_engine` (group 0) with no summaries and no
events, so every slot after the initialisation and the reset walk is a sweep slot, and
gives it the ports' displacement reports. Reports come at most one a slot, as the
engine's one request a slot allows, at any offset in the slot, and in stretches that
are sparse (one in about 2,000 cycles) or dense (about one a slot). The run lasts
24 x CONNS slots of reports and a drain of 4 x CONNS + 4 slots, with one eng_clk reset
at half time and a report in the first cycle after it. No connection is installed, so
every owed step finds an index that is not valid.

| Check | Rule | Source |
|---|---|---|
| owed step | every report taken meets an owed step on its index within 4 x CONNS + 2 sweep slots (the engine's own simulation check) | specification, Owed ACKs |
| serving grant | a report taken in the cycle of a grant that serves the owed register is stored in it | Owed ACKs |
| no request | no ACK request leaves, since no index is valid | Events, owed step |
| end of run | no report is left unserved after the drain, and at least 3 reports came in a serving grant, 20 armed a pass and 50 were stored | testbench |

`make test-owed` builds `build/tb_owed/storage/` and `build/tb_owed/wan/` with the same
Verilator options as the scheduler testbench and runs seeds 1 and 2 of each, and
`make test-scheduler` runs it after the scheduler. A build took about 30 s at `-j 1`, a
storage run 4.5 s and a WAN run 1.1 s.

| Variant | Seed | Outcome | Cycles | Reports | In a sweep grant (serving) | Stored | Arming a pass | Owed steps |
|---|---|---|---|---|---|---|---|---|
| storage | 1 | pass | 688,176 | 757 | 39 (10) | 409 | 348 | 10,649 |
| storage | 2 | pass | 688,176 | 697 | 60 (20) | 466 | 231 | 10,706 |
| WAN | 1 | pass | 172,080 | 187 | 16 (4) | 134 | 53 | 1,670 |
| WAN | 2 | pass | 172,080 | 132 | 15 (6) | 96 | 36 | 1,120 |

Two faults were planted in copies of `group_engine.sv`, and each failed both seeds:

| Fault | Variant | First failure (seed 1) |
|---|---|---|
| a report that finds the register full is dropped (the branch that arms the pass removed) | WAN, storage | `group_engine 0: conn 72 displaced 2051 sweep slots ago, no owed step since` (WAN), `conn 584 displaced 8195 sweep slots ago` (storage) |
| a report in a grant that serves the register arms a pass instead (`sweep_slot && owed_turn` removed from the store condition) | WAN | `tb_owed: conn 317, taken in a grant that served the register, was not stored` |

The testbench does not check which indices an owed pass visits, the 85 ms and 21 ms
pass times, or what an owed step does on a valid connection. The second fault was run
in WAN only.

## Not checked

- Which free entry a request takes. The entry index is not seen at the ports, so the
  lowest-free rule is not checked.
- Which non-urgent entry leaves first. The specification does not say, and any
  non-urgent entry is accepted.
- urgent_waiting during rst, and handoff_valid with handoff_ready low. The latter may
  drop without a hand-off.
- Requests in consecutive cycles. They break the request format, and the unit's own
  simulation check stops on them.
- The tx_clk side. transmit_wants, handoff_ready and the consumer run in eng_clk with
  no synchronizer, and the frame itself, with its one-block rule, is not built.
- Unknown values. Verilator runs two-state, so an X on an output is not seen.

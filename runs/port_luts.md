# Port ACK path, LUT reduction

The storage variant packs to 82% of the device and the WAN variant does not fit,
so we looked for LUTs in the ACK scheduler, the ACK builder and the frame store
of the port, which are instantiated eight times. Each unit was synthesized alone
and inside `port_unit`, and its cells were summed by hierarchy and by net name
with `tools/unit_usage.py`. A LUT site in the yosys figures is a LUT4, two for a
CCU2C and four for a TRELLIS_DPR16X4. nextpnr counts a TRELLIS_DPR16X4 as six,
because each one also takes two LUT positions in its RAMW slice, and its packed
count is what fills the device. We give both.

One change was built and tested: the scheduler's request table stored in all
sixteen rows of its distributed RAM. It takes 114 LUT sites off each port in the
packed count and passes the 20 CI scenarios in both variants, but the port no
longer meets `rgmii_rxc` out of context on seed 2 of four. The other ideas gave
more LUTs or no gain, and the larger frame store of ports 2 and 6 turned out to
be the engine's summary multiplexer. The two-row table was at first left out for
the timing, and then taken into the design, since routing the whole storage
variant needs every packed LUT site, and the receive paths behind the seed 2 miss
are unchanged by it (below). The miss is listed in the known issues.

## Request table in sixteen rows

The table holds one 511-bit row an entry (connection, addresses, numbers,
window, block count and the four SACK blocks) in a 16 x 511 distributed RAM, of
which only the eight rows of the eight entries are used. In the form we built it
held two 256-bit rows an entry, the head (connection to block count, 255 bits) at
row 2i and the SACK blocks at row 2i + 1.

- The head row was written in the cycle after the request, as the whole row is
  now, and the SACK row in the cycle after that. Both rows share every RAM column,
  so each column takes its data through a 2:1 multiplexer, 256 LUT4 in all. A
  simulation check reported requests in consecutive cycles, which would lose a
  SACK row. The engine sends at most one request a slot.
- A hand-off took two cycles. In the first the head row was read into a register
  of the scheduler, only while the crossing register was free. In the second the
  SACK row went into the crossing register with port and urgent, unless a request
  arrived in that cycle, which dropped the hand-off for a retry. The head register
  then stayed still until the crossing register was free again, so `tx_clk`
  sampled it as it samples the crossing register, and the crossing register
  carried 259 bits instead of 514.
- The indices of the chosen entry and of the entry to displace were encoded from
  the registered one-hot choice instead of being registered beside it.

The gain follows from the cell counts. The table is 125 TRELLIS_DPR16X4 now (the
connection bits, which the builder does not use, are removed by synthesis), 500
yosys sites or 750 nextpnr sites. In two rows it is 64 cells, 256 or 384 sites,
plus the 256 multiplexer LUTs. Each pair of request bits moves from two half-used
columns to one full column and a LUT, which gains only in the nextpnr count.

`port_unit`, storage variant, synthesized alone, committed RTL and the two-row
table:

| Figure | Committed | Two rows |
|---|---|---|
| LUT sites, yosys count | 3,584 | 3,592 |
| Total LUT4s after packing (nextpnr) | 3,898 | 3,784 |
| of which logic LUTs | 2,252 | 2,504 |
| of which carry LUTs | 704 | 704 |
| of which RAM and RAMW LUTs | 628 and 314 | 384 and 192 |
| TRELLIS_DPR16X4 | 157 | 96 |
| Flip-flops | 3,690 | 3,712 |
| EBR (DP16KD) | 2 | 2 |

Units synthesized alone (`read_slang` of `rtl/common/toe_pkg.sv`,
`rtl/port/port_pkg.sv` and the unit, `synth_ecp5 -nowidelut -top UNIT`):

| Unit | LUT sites, committed | two rows | nextpnr count, committed | two rows | FFs, committed | two rows | EBR |
|---|---|---|---|---|---|---|---|
| ack_scheduler | 930 | 937 | 1,186 | 1,065 | 723 | 989 | 0 |
| ack_transmit | 893 | 893 | 893 | 893 | 801 | 801 | 0 |
| port_fifo | 748 | 748 | 778 | 778 | 561 | 561 | 2 |

The scheduler alone holds 266 more flops in two rows, because it keeps the head
of the request it hands off. Inside the port the crossing register shrinks by 244
flops for it (501 to 257, since synthesis removes the connection and port bits
that the builder does not use), and the port gains 22.

Commands (`build/port-luts` is scratch, the committed figures come from the same
commands on the committed sources):

```
make -f rtl/port/port.mk port-ooc-synth PORT_OUT=build/port-luts
python3 tools/unit_usage.py build/port-luts/port_unit.json --depth 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --pre-pack rtl/port/port_ooc_clocks.py --json build/port-luts/port_unit.json --pack-only
```

### Tests

- The 20 CI scenarios of `tb/top/top_tb.mk` passed in both variants
  (`make test-top-variant VARIANT=storage` and `VARIANT=wan`, `TOP_TB_JOBS=1`),
  and no `sim.log` held the message of the new check.
- Every ACK left one `eng_clk` cycle later. Storage run, last RXD byte to first
  TXD preamble byte, against the CI run of dddd136:

  | Scenario, item | Committed (ns) | Two rows (ns) | Bound (ns) |
  |---|---|---|---|
  | latency_one, all four | 463 to 492 | 460 to 500 | 1,844 |
  | latency_two, second and second_again | 600 and 536 | 608 and 544 | 1,924 |
  | latency_three, three | 875 | 891 | 2,000 |
  | stall_retrain, stall and retrain | 449 and 513 | 457 and 529 | 1,844 |

- Verilator lint of the whole design (`-Wall`, as `make lint`) gave no error and
  one warning more than the committed sources, for the unused top bit of the head
  register.
- A development testbench that is not in the repository drove the scheduler
  alone with 38,285 random requests for 12 connections, urgent or not, at least
  two cycles apart, random transmit idleness, and a crossing register busy for 2
  to 12 cycles after each hand-off. Every one of the 18,986 hand-offs carried
  exactly the last request made for its connection (urgent aside). The committed
  scheduler passes the same check with 24,206 hand-offs. The check was seen to
  fail. With the SACK row read at the index chosen in the current cycle instead of
  the prepared one it reported 327 wrong hand-offs, and with the SACK row written
  at the current placement index, 45. With requests one cycle apart the new
  simulation check stopped the run with "requests in consecutive cycles, a SACK
  row is lost", where the committed scheduler gave 65 wrong hand-offs.

### Out-of-context timing

Commands and clocks of runs/port_ooc.md (`make -f rtl/port/port.mk port-ooc
PORT_SEED=N`), two seeds side by side, run name `port-ooc storage seed N`. The
committed netlist was routed again on seeds 1 and 2 and gave exactly the
recorded figures, and both netlists were also routed on seeds 3 and 4. All
figures are MHz.

| Clock | Constraint | Committed, seeds 1 to 4 | Two rows, seeds 1 to 4 |
|---|---|---|---|
| `rgmii_rxc` | 166 | 185.8, 186.6, 191.8, 177.9 | 182.4, 159.5 (fail), 175.3, 181.0 |
| `tx_clk` | 166 | 182.6, 187.4, 193.1, 195.5 | 181.1, 210.7, 187.7, 191.4 |
| `eng_clk` | 120 | 142.5, 146.4, 140.1, 146.4 | 171.4, 143.6, 155.6, 152.3 |

`eng_clk`, the clock of the changed logic, is faster on three seeds and its
slowest seed rises from 140.1 to 143.6. `rgmii_rxc` fails on seed 2 and is
slower on three of four seeds, although no receive logic changed. Its worst
path on seed 2 runs from the parser's early-ready flags through the frame store's
summary write decision to the enables of `summary_address` and `word_select`,
7 LUT levels with 4.61 ns of routing. On seeds 1 and 4 it is the same path (7 and
6 levels, 3.83 and 4.05 ns of routing), and on seed 3 the checksum enable of the
parser (6 levels, 4.23 ns). An earlier netlist of the same logic, which differed
only in signal names, gave 178.0 and 175.0 on seeds 1 and 2. The receive side
thus loses about 11 MHz on average when the port grows by about 250 logic LUTs,
and its long paths in the parser and the frame store have too little margin to
absorb that. `tx_clk` on seed 1 is 1.5 MHz below the record as well. Those receive
paths have to be shortened to win the margin back.

## Frame store of ports 2 and 6

In the storage netlist of dddd136 (the CI synthesis, `make synth
VARIANT=storage`), `unit_usage.py` gives 1,396 and 1,399 LUT sites to the frame
stores of ports 2 and 6 and 651 to 716 to the other six. Of the 1,396 sites of
port 2, 693 are LUT4 whose output nets are named
`g_port[2].unit.store.summary_word[3]...`. Apart from feeding one another, they
drive 212 flops of `g_group[0].engine.request_summary`, other summary registers
of the engine and the hash registers of its lookup. They are the group engine's
four-way summary multiplexer (`request_summary <= summary[grant_port]`, about
310 bits at 2.2 LUTs a bit), on whose nets yosys kept the summary of the third
port of each group as the shortest name. The ports themselves carry no extra logic, so there is nothing
to remove there. The multiplexer belongs to the engine, once a group.

The frame store itself has no cheap cut that we found. Its largest part is the
write data multiplexer (248 sites), which chooses one-hot among the assembled
data word and five summary words at about four LUTs a bit, the least for six
sources. The 16-entry tail queue (15 TRELLIS_DPR16X4) holds the 60 bits an entry
that the early summary needs.

## Tried and not kept

Each row was measured on the unit synthesized alone, against the form the unit
had at the time (the second and third rows on the two-row table).

| Idea | Unit | Result |
|---|---|---|
| Choose by one ahead-of relation (urgency first, then age) instead of two oldest searches | scheduler | +28 sites |
| Search the entry to displace as if every entry were valid | scheduler | +75 sites |
| Encode the placed index from the one-hot placement | scheduler | -2 sites, and an encoder on the RAM write address |
| Address bytes by an array index instead of a part-select | ack_transmit | -23 sites, but with the two-row table the port failed `rgmii_rxc` on seed 1 (157.1 MHz, the frame store path above) |
| Control-frame byte by an array index | ack_transmit | +13 sites |

Two ideas were not built, since the arithmetic is against them:
- **SACK blocks as left edge and length.** The interval lengths of the
  specification are at most RING, so 17 bits would hold the length of a block and
  save 60 table bits, at most 90 nextpnr sites. The scheduler would need four
  17-bit subtractors and the builder four 32-bit adders to restore the right
  edges, about 200 sites.
- **The builder's word multiplexer** (280 sites) turns the parallel request into
  16-bit words one-hot over 32 words. A shift register would need a load
  multiplexer on each of its 432 data flops, and a RAM written a word a cycle
  would need the same multiplexer in front of it.

## Not done or not checked

- The address byte change was not timed with the committed scheduler.
- The age order of the scheduler table was not checked by the development
  testbench, only the contents of each hand-off.
- The WAN variant of the port was neither synthesized nor timed, since nothing in
  the port depends on the variant (runs/port_ooc.md).
- Whole-design synthesis and packing were not run for the two-row table alone, so
  its gain in the design is eight times the packed port figure, not a measured
  total.

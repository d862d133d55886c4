# Port unit, out-of-context timing

We synthesize `port_unit` alone and place and route it out of context, with the
receive and transmit clocks a third above 125 MHz and `eng_clk` a third above
90 MHz. The clocks are set by the pre-pack script `rtl/port/port_ooc_clocks.py`:

| Clock | Net | Constraint |
|---|---|---|
| receive | `rgmii_rxc` | 166 MHz |
| transmit | `tx_clk` | 166 MHz |
| engine | `eng_clk` | 120 MHz |

Commands (run name `port-ooc storage seed N`, N = 1 to 4, two seeds side by side):

```
make -f rtl/port/port.mk port-ooc-synth
make -f rtl/port/port.mk port-ooc PORT_SEED=N
```

The first runs yosys `read_slang` and `synth_ecp5 -nowidelut`, the second
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`.
nextpnr cannot pack an IDDRX1F or ODDRX1F without its pad, so this run takes
both from their behavioural models in `tb/models/ecp5_io_sim.sv` as fabric
flops. That adds 32 flops and 6 LUTs that sit in the I/O cells in the real
design, and it leaves the pin-to-I/O-register paths to the top-level run.

## Results

All four seeds meet every clock.

| Seed | `rgmii_rxc` (MHz) | `tx_clk` (MHz) | `eng_clk` (MHz) |
|---|---|---|---|
| 1 | 198.5 | 183.9 | 180.3 |
| 2 | 186.5 | 193.8 | 183.9 |
| 3 | 183.2 | 197.4 | 182.6 |
| 4 | 185.1 | 195.2 | 181.6 |

From the seed 1 log:

```
Info:     Total LUT4s:      2497/83640     2%
Info:         logic LUTs:   1707/83640     2%
Info:         carry LUTs:    688/83640     0%
Info:           RAM LUTs:     68/10455     0%
Info:          RAMW LUTs:     34/20910     0%
Info:      Total DFFs:      3461/83640     4%
Info: 	              DP16KD:       2/    208     0%
Info: Max frequency for clock 'rgmii_rxc': 198.49 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock    'tx_clk': 183.89 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'eng_clk': 180.34 MHz (PASS at 120.00 MHz)
```

The four crossings between the clocks are short in every seed: at most 1.15 ns
from `eng_clk` to `rgmii_rxc`, 3.09 ns from `eng_clk` to `tx_clk` (the request
fields that feed the block count and layout registers), 1.12 ns from
`rgmii_rxc` to `eng_clk` and 1.18 ns from `tx_clk` to `eng_clk`.

The WAN variant (`PORT_VARIANT=wan`) synthesizes to the same cell counts, since
nothing in the port depends on the variant. It was not placed.

## Resources against the estimate

The split below comes from a separate synthesis that keeps the hierarchy, with
a carry cell counted as two LUTs and a 16 x 4 distributed RAM as its six LUT
sites. It is not a placed figure, and its total (2,516 plus RAM) is slightly
above the flat one.

| Part | LUTs | Estimate |
|---|---|---|
| MAC, frame store, counters, port monitor | 985 | 2,000 |
| Parser and checksum check | 523 | 700 |
| ACK scheduler, ACK builder, transmit MAC, control-frame queue | 1,110 | 600 |

The receive side is well inside its estimate and the ACK side is 510 LUTs over.
The ACK request is a 514-bit parallel word, and the builder has to turn it into
a byte stream. With four-input LUTs that costs about 0.7 LUT a bit: about 350
LUTs for the one-hot word selector over 32 words and 100 for the 14 address
bytes. The CRC takes about 50, the control-frame byte selector 50, the
control-frame queue 82 plus 102 LUT sites of distributed RAM, and sequencing,
checksum sums and the layout table the rest. The scheduler itself holds one
request and costs 16 LUTs. Its storage is flops: 514 each for the pending
entry, the crossing register and the copy of the frame being sent, which is
1,542 of the 3,461 flops of a port.

## Closure

The first complete netlist failed on seed 1:

| Run | `rgmii_rxc` (MHz) | `tx_clk` (MHz) | `eng_clk` (MHz) |
|---|---|---|---|
| first complete netlist, seed 1 | 139.5 (fail) | 116.7 (fail) | 160.1 |
| final netlist, worst of seeds 1 to 4 | 183.2 | 183.9 | 180.3 |

- Receive: the frame-store write port chose among the data word and five
  summary words through a priority encoder, seven levels from the parser flags
  to the EBR. The summary words are now written in order by a one-hot token,
  the space check is registered, and the commit condition is a flat AND of
  registers.
- Transmit: the byte offset was computed with a subtractor and compared to
  find the word fetches, and the frame start enabled the 514-flop request copy
  straight from the crossing flags. Offsets are now counters with registered
  region flags, the start inputs are registered, and the lengths and sum
  constants are a table indexed by the block count, registered one cycle
  before the start.
- Later runs failed on single seeds by 1 to 5 MHz (for example `rgmii_rxc`
  162.8 MHz on seed 3), from the CRC preset condition in the receive MAC and
  the 16-bit remaining-length compare in the parser. The CRC is now preset in
  every idle cycle and the counter is 11 bits.

## Not checked

- Hold time: nextpnr reported no hold analysis for this run.
- Pin-to-IDDRX1F and ODDRX1F-to-pin timing, which needs the pads and the
  interface budget of the top-level run.
- Placement inside the port's fixed region of the floorplan.

## Second pass

The top-level testbench found four faults in the port, and we fixed each at
its cause before timing the unit again.

- Parser. The tuple, sequence, acknowledgment, window, flags and hash of a
  frame that is not CLS_TCP kept the values read from the frame. The
  parser now clears those registers once the class is known and holds them
  at zero to the frame end, and class_valid rises a cycle later for such a
  frame. Summary words 1 to 3 have been written to the store by then, so
  the store writes them again, cleared, before word 4.
- Reset of eng_clk alone. The port monitor reset the receive side and the
  committed pointers with eng_rst, so the write side restarted at word 0.
  The mover keeps its release pointer through an eng_clk reset, as the
  specification asks for verdicted frames, so the space check compared a
  write address near 0 with a release pointer far ahead and refused every
  frame. The store pointers, the release copy and the reader position now
  start from their configuration values and no reset touches them. An
  eng_clk reset clears only the summary fetch, so the summary on offer is
  read again, and the receive side goes on storing frames for the engine.
  control_ready and summary_valid are low from the first edge of eng_rst.
- ACK scheduler. The single pending request became a table of eight, one
  entry per connection. conn, urgent and valid are flops for the search,
  an age matrix gives the oldest urgent and oldest non-urgent entry, and
  the request bodies sit in a 16 x 500 distributed RAM (125 TRELLIS_DPR16X4)
  with an asynchronous read addressed by the chosen entry. ack_full is
  asserted while all eight entries are in use.
- Receive latency. While the reader has taken every committed frame it
  reads summary words 0 to 3 of the frame still arriving, each time a
  header count from the receive side moves. Word 3 is written early with
  the class at CLS_TCP. Class, VLAN bit and word 4 of each frame go into a
  16-entry tail queue in distributed RAM (15 TRELLIS_DPR16X4) together with
  the header count of the attempt. When the frame count crosses and the
  tail entry carries the header count of the read, the summary is complete
  at once. Otherwise all five words are read from the store as before.

Commands (run name `port-ooc storage seed N`, N = 1 and 2 side by side):

```
make -f rtl/port/port.mk port-ooc-synth
make -f rtl/port/port.mk port-ooc PORT_SEED=N
```

### Results

Both seeds meet every clock.

| Seed | `rgmii_rxc` (MHz) | `tx_clk` (MHz) | `eng_clk` (MHz) |
|---|---|---|---|
| 1 | 185.8 | 182.6 | 142.5 |
| 2 | 186.6 | 187.4 | 146.4 |

The crossings stay short: at most 0.99 ns from `eng_clk` to `rgmii_rxc`,
2.67 ns from `eng_clk` to `tx_clk`, 1.02 ns from `rgmii_rxc` to `eng_clk`
and 1.13 ns from `tx_clk` to `eng_clk`.

| Seed 1 log | First pass | Second pass |
|---|---|---|
| Total LUT4s | 2,497 | 3,898 |
| logic LUTs | 1,707 | 2,252 |
| carry LUTs | 688 | 704 |
| RAM LUTs | 68 | 628 |
| RAMW LUTs | 34 | 314 |
| Total DFFs | 3,461 | 3,690 |

The split comes from the hierarchical synthesis used in the first pass
(a carry cell as two LUTs, a 16 x 4 RAM as six LUT sites):

| Part | First pass | Second pass | Estimate |
|---|---|---|---|
| MAC, frame store, counters, port monitor | 985 | 1,146 | 2,000 |
| Parser and checksum check | 523 | 517 | 700 |
| ACK scheduler, ACK builder, transmit MAC, control-frame queue | 1,110 | 2,294 | 600 |

- The frame store grew by 165 sites, 90 of them the tail queue.
- The scheduler went from 16 to 1,202 sites, 768 for the body RAM and 434
  for the search, the age matrix and the choice. The RAM costs the same for
  four entries as for eight. A synthesis of the scheduler alone gave 164
  logic LUTs with four entries and 418 with eight, and we kept the eight of
  the specification. Its flops went from 516 to 723, most of them the copy
  of the request that is written a cycle after it arrives.
- The port now needs about 3,900 LUT sites against the 3,300 estimated for
  a port, so eight ports come to about 31,200 against 26,400, and their
  scheduler RAMs take 4,000 of the 10,455 RAM LUT sites of the device.

### Receive latency

The path from the last FCS nibble on RXD to the first `eng_clk` edge that
samples summary_valid high was measured in a port-level bench that is not
part of the repository (24 frames of 60 to 1,518 bytes, tagged and
untagged, the engine side idle):

| RTL | Shortest (ns) | Longest (ns) | Mean (ns) |
|---|---|---|---|
| First pass | 140.9 | 159.8 | 152.9 |
| Second pass | 85.3 | 95.8 | 90.9 |

It does not reach the 65 ns of the specification's latency table. The DDR
capture, the byte register and the MAC take three `rx_clk` cycles before the
end of RX_DV is known, and the commit comes two edges after the frame end,
which the receive reset needs to stop a frame cut by a stopped RXC. This
gives 44 to 52 ns. The frame count then crosses through two flops with up to
a cycle of phase, and the reader registers the summary, 3 to 4 `eng_clk`
cycles. Offering the summary a cycle earlier would need a 57-bit multiplexer
and a combinational clear of the TCP fields at the engine port.

The top-level testbench shows the effect on the ACK latency. Both columns
come from `make -f tb/top/top_tb.mk test-top VARIANT=storage` with the same
testbench and other units, the first with the port RTL of the first pass:

| Run, item | First pass (ns) | Second pass (ns) |
|---|---|---|
| latency_one, lone | 476 | 492 |
| latency_one, busy | 572 | 452 |
| latency_two, second | 720 | 600 |
| latency_three, maximal | 539 | 419 |
| latency_three, three | 875 | 875 |

A summary that catches an earlier engine slot gains one slot. Every ACK
leaves the scheduler a cycle later than before, because the table is
written a cycle after the request, which shows as 16 ns on the lone ACK.

### Closure

| Run | `rgmii_rxc` (MHz) | `tx_clk` (MHz) | `eng_clk` (MHz) |
|---|---|---|---|
| first netlist of this pass, seed 1 | 141.8 (fail) | 139.7 (fail) | 76.7 (fail) |
| final netlist, worse of seeds 1 and 2 | 185.8 | 182.6 | 142.5 |

- `eng_clk`: the scheduler chose the entry to hand off and placed the new
  request in one cycle, 13 ns from the valid bits through the choice and
  the placement to urgent_waiting. The choice is now registered from the
  table as it stands, a hand-off waits while a request is being placed,
  and the search result is registered so that the table and the body RAM
  are written a cycle later. The RAM write address had a fan-out of 125
  cells and was the last path to move into that second cycle.
- `rgmii_rxc`: the class decision fed the blank flag and class_valid
  through the priority chain, and the store address added the word index
  after the class had chosen it. CLS_TCP is now a flat AND that the parser
  also registers as class_tcp, the summary address and word choice are
  registers that follow the step, and the commit is a flat AND of flops.
- `tx_clk`: the builder's header byte table sat behind the offset adder. It
  is now looked up a cycle ahead from a registered next offset.

### Checked and not checked

- Lint: `verilator --lint-only -Wall rtl/lint.vlt` over the port sources and
  `tb/models/ecp5_io_sim.sv` with `--top-module port_unit` is clean. The
  port also builds in Icarus, and a four-state run of the port from a
  scratch bench shows no unknown `eng_clk` or transmit output in the 400
  `eng_clk` cycles after the resets release.
- The port-level bench checks every summary against the reference model's
  parse, the stored words and bytes read back, 400 random frames with
  eng_clk resets and a mover that holds the read port, and the scheduler
  cases of a third urgent ACK, a replacement and a displacement from a full
  table. Its checks fail on the first-pass RTL for the parser, the eng_clk
  reset, control_ready in reset and the third urgent ACK.
- The tail queue and the header count are new `rx_clk` to `eng_clk`
  crossings. The header count is gray-coded through two flops. A tail entry
  is read only after the frame count has crossed, like an asynchronous FIFO,
  and nextpnr does not report the RAM write-to-read path across the clocks.
- Hold time, pin timing and placement in the port region, as in the first
  pass.

## Seeds 3 and 4 after the ACK bus and ACK head changes

The port unit of commit f0978c5 (the RTL of eb0e3fb's port) was synthesized
again and routed out of context on seeds 3 and 4, which had not been run since
the ACK request went to two 256-bit words and the ACK head was built from
one-hot tokens (`make -f rtl/port/port.mk port-ooc PORT_SEED=3`, and 4). Both
meet every clock with a third in hand:

| Seed | rgmii_rxc (166 MHz) | tx_clk (166 MHz) | eng_clk (120 MHz) |
|---|---|---|---|
| 3 | 185.5 | 186.7 | 161.1 |
| 4 | 187.1 | 179.4 | 175.0 |

With seeds 1 and 2 (runs/ack_transmit_luts.md) the port now meets its targets
on all four seeds.

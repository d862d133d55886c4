# ACK builder, LUT reduction

Both variants are too full to route, and the ACK builder (`ack_transmit`) is
instantiated once a port, so every LUT saved in it counts eight times. It took
893 LUT sites synthesized alone against the 600 estimated for the whole ACK
side of a port. We measured where the sites went, rebuilt the byte sources
around one-hot tokens, and kept every transmitted byte and its cycle on TXD
unchanged. The builder now takes 731 sites alone and the packed port 163 fewer
LUT4s, at the cost of 24 flops.

## Where the LUTs went

Each LUT4 and CCU2C of the unit synthesized alone was assigned to the flops
that it feeds, through at most eight LUT levels, with a scratch script that
reads the yosys netlist. A cell that feeds several groups is counted in the
first row that it feeds, and a CCU2C counts as two sites.

| Logic, by the flops it feeds | Before | After |
|---|---|---|
| Word selector (`word`, and `ip_word` after) | 335 | 326 |
| Address bytes (`address`) | 102 | |
| EtherType and IPv4 header table (`header_byte`) | 29 | |
| Head bytes (`head_byte`) | | 95 |
| Body byte and control-frame byte (`slot_byte`) | 91 | 72 |
| CRC | 44 | 57 |
| FCS byte choice (`tx_data`) | 32 | 8 |
| Word token (`select`) | 38 | 7 |
| IPv4 and TCP sums, adders included | 61 | 45 |
| Counters, state, layout table, other | 161 | 121 |
| Total | 893 | 731 |

The word selector turns the 432 request bits and the checksum, offset and
option fields into 16-bit words through a one-hot AND-OR. At two data bits a
LUT4 and an OR tree behind them, 460 bits need about 300 LUTs, so it is close
to what the structure allows and was left alone.

## Changes

- **Head bytes.** The 30 bytes ahead of the IPv4 addresses (both MACs, the
  tag, the EtherType and the IPv4 header to its checksum) come from a one-hot
  token that steps every body byte and skips the four tag bytes when no tag is
  sent. It replaces the address function with its binary position index, the
  header table, the `offset`, `header_offset` and `fetch_position` counters and
  the `in_address` flag. The token also marks offset 24, where the word token
  is set, and offset 26, where the word bytes start. The parity of a byte now
  comes from `position`, since the tag moves the offsets by four.
- **Word token.** The token is written as a clear and a shift, which yosys maps
  onto the reset and enable of its flops (38 sites to 7). Its last pass word is
  registered from the word before it, because the clear of the token was
  otherwise the longest `tx_clk` path of the first netlist (5.69 ns, seed 1).
- **IPv4 sum.** The address words reach the IPv4 adder through a 16-bit copy of
  the word that the flops clear outside the address words, instead of a gate in
  front of the adder (16 LUTs for 16 flops).
- **FCS.** The CRC register shifts right a byte in each FCS step and the low
  byte is sent, instead of a four-way byte choice. The CRC gains 13 LUTs, the
  output loses 24.
- **Control-frame byte.** An eight-bit ring that turns every body byte picks the
  byte of the control word, instead of an eight-way choice on `position`. The
  ring is cleared in the preamble of an ACK, so its byte is ORed with the ACK
  byte.
- **Last body byte.** The layout table returns it with and without the tag, so
  the adder behind the table is gone.

Per-request constants were already registered from a table before the frame
starts, and two ideas were weighed and not built:
- **Shift registers for the words or the MACs.** A shift register needs a load
  multiplexer in front of every flop, one LUT a bit, which is more than the
  0.7 LUT a bit of the one-hot selectors (432 against 326 for the words, 96
  against about 60 for the MACs).
- **One adder for both checksums.** The IPv4 checksum leaves at offset 24, while
  the pass still runs with four blocks and no tag. Sharing the adder would need
  the pass to grow, and the pass has no cycle to spare.

## Results

Unit alone: `read_slang` of `rtl/common/toe_pkg.sv`, `rtl/port/port_pkg.sv`
and the unit, `synth_ecp5 -nowidelut -top ack_transmit`. Port:
`make -f rtl/port/port.mk port-ooc-synth`, summed with
`python3 tools/unit_usage.py build/port/ooc-storage/port_unit.json --depth 1`.
Packed figures are from the seed 1 logs below.

| Figure | Before | After |
|---|---|---|
| `ack_transmit` alone, LUT sites (LUT4 and CCU2C) | 893 (811, 41) | 731 (681, 25) |
| `ack_transmit` alone, flops | 801 | 825 |
| `transmit` inside `port_unit`, LUT sites | 874 | 746 |
| `transmit` inside `port_unit`, flops | 793 | 817 |
| `port_unit`, LUT sites | 3,228 | 3,065 |
| `port_unit`, flops | 3,342 | 3,366 |
| `port_unit` packed, total LUT4s | 3,420 | 3,257 |
| of which logic and carry LUTs | 2,250 and 594 | 2,119 and 562 |

Eight ports thus save about 1,300 packed LUT4s and add 192 flops. The figures
move by 10 to 20 LUTs between netlists that differ only in names and line
order, as abc maps the word selector slightly differently.

### Out-of-context timing

Commands and clocks of runs/port_ooc.md, run name `port-ooc storage seed N`,
seeds 1 and 2 side by side. The committed netlist was routed again for the
first column. All figures are MHz.

| Clock | Constraint | Before, seeds 1 and 2 | After, seeds 1 and 2 |
|---|---|---|---|
| `rgmii_rxc` | 166 | 182.5, 175.1 | 187.9, 178.3 |
| `tx_clk` | 166 | 196.4, 182.8 | 182.5, 198.4 |
| `eng_clk` | 120 | 167.1, 166.4 | 160.6, 161.9 |

Every clock passes on both seeds. The worst `tx_clk` path after the change is
the word selector into `word` (4 LUT levels, 4.36 ns of routing, seed 1). The
receive and `eng_clk` logic did not change, so their shifts are placement.
Before the last pass word was registered, the port gave `tx_clk` 175.9 and
169.3 MHz on seeds 1 and 2.

### Tests

- The 20 CI scenarios of `tb/top/top_tb.mk` passed in both variants
  (`make test-top-variant VARIANT=storage` and `VARIANT=wan`,
  `TOP_TB_JOBS=1`).
- The committed sources were run through the same storage scenarios in a
  scratch copy of the checkout. All 160 transmit logs of the port models
  (`port0.txt` to `port7.txt` of each scenario, 929 frames with their bytes and
  their first and last TXD times) are identical between the two runs, and so
  are the ACK latencies that the checker reports.
- A lockstep bench that is not in the repository drove the committed builder
  and the new one with the same random inputs and compared `tx_en`, `tx_data`,
  `request_taken`, `wants`, `control_pop`, `control_taken` and `ack_started` in
  every cycle. Requests had 0 to 7 blocks, with and without the tag, with
  `urgent_waiting` toggling, control frames of 14 to 98 bytes, an occasional
  `local_mac` change while idle and occasional resets. Three seeds of 1,000,000
  cycles (about 9,200 ACKs and 900 control frames each) gave no mismatch.
- The bench was seen to fail twice. An earlier form of the IPv4 sum folded its
  carry only in the two fold steps at the end of the pass. With four blocks and
  no tag those come after the checksum byte is fetched, and the bench reported
  1,280 mismatches in 400,000 cycles. A head token that stepped into the tag
  without one gave 50,933 mismatches in 100,000 cycles. The 20 CI scenarios
  passed with the IPv4 fault in storage, so none of them sends an untagged
  four-block ACK whose IPv4 sum carries.
- `make lint VARIANT=storage` gave no error and the same warnings by class as
  the committed sources (11 UNUSEDSIGNAL, 5 TIMESCALEMOD, 4 PINCONNECTEMPTY,
  1 SYNCASYNCNET, 1 PROCASSINIT).

## Not done or not checked

- The WAN variant of the port was not synthesized or timed, since nothing in
  the port depends on the variant.
- Whole-design synthesis and packing were not run, so the gain in the design
  is eight times the packed port figure, not a measured total.
- Seeds 3 and 4 were not run.

Release notes
=============

Release 1.0
-----------

Release 1.0 is the RTL, constraints and flow of commit 019f11c. The release runs
were made from a fresh clone of that commit with an empty build folder, and their
records are in runs/release_1_0.md together with the CI run
(runs/tests_019f11c.md) and the full-rate runs (runs/full_rate_019f11c.md). Later
commits of the release add run records and documents only.

What it does
~~~~~~~~~~~~

Eight RGMII ports feed two group engines of four ports each. For every segment of
an installed connection the engine checks the frame, finds the connection in a
hashed table, applies the RFC 9293 acceptance test, keeps the out-of-order
intervals in a sorted list, and requests an ACK with up to four SACK blocks.
In-order payload goes to the host ASIC over the LVDS link, out-of-order payload
waits in the SDRAM rings, and the host sees every byte once and in order. The
storage variant tracks 2,048 connections a group with four intervals, the WAN
variant 512 connections with sixteen.

New since the last landed build:

* Hash table slots carry check bits. A segment that finds no match while a slot
  it read fails its check goes to the host as an EXC_HASH exception and is
  counted in hash_failed (register 0x0084 + g).
* A FIN is taken when it lands on RCV.NXT, also on a segment whose front or
  whole payload was received before.
* The peer's acknowledgment number and window of a segment that goes to the
  ring, or is dropped by the acceptance, ring reach, list or duplicate rules,
  reach the host at once in a REC_PEER.
* Ring writes are served ahead of drain bursts from 256 queued words, so no
  full-rate scenario refuses a frame.
* The owed-ACK reports are registered, the host link's stage loads and queue
  flags are registered, and the receive reset holds from configuration.
* The latency table takes the measured receive latency (96 ns), and the
  top-level checks use its totals.

Results
~~~~~~~

* CI: 17 checks, 33 top-level scenarios in each variant, no listed miss.
* Line rate: all full-rate scenarios refuse nothing in both variants, at 949 Mb/s
  and 1.488 Mpps a port with 15% out of order, and every connection is
  delivered complete, in order and once.
* Coverage 95.6% of RTL lines in both variants. The smoke scenario passes on the
  mapped netlists of both variants, the four-state run passes in both variants,
  and every clock crossing of both mapped netlists passes through a listed
  synchronizer.
* Place and route: storage seed 2 meets every clock, setup and hold, and its
  bitstream packs. Seeds 1, 3 and 4 miss host_clk (137.7, 147.1 and
  140.0 MHz), so the release rule (the committed seed and one other) is not met.
  Hold and the crossing bounds pass on every storage seed (runs/release_1_0.md).

Not met
~~~~~~~

These stay in doc/known_issues.rst with their best figures and causes:

* The committed storage seed misses host_clk, in the host link's reset copy on
  the drain record handshake, which 6d53980 removes after the release commit,
  and two other seeds miss it in the link transmitter's CRC.
* The WAN variant does not finish routing in the time a run is given (95,019 to
  119,309 arcs left after three hours), so it has no routed clock figure and no
  bitstream.
* The WAN variant packs to 78.9% of the LUT sites against its 76%.
* The shell is not held in fixed regions, because no run with the regions
  finished placement.
* The host link's host_clk domain reaches 187.1 MHz at best out of context
  against 200.
* The 2 us ACK bound fails from the third out-of-order minimum-size segment of
  different connections in a row on one port, a limit of the wire, and the WAN
  second ACK meets it with no margin in the latency table.
* RFC 7323 timestamp checks are planned after this release.

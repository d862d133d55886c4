Floorplan
=========

The shell is held in fixed regions during placement, so both variants put
every port, the SDRAM unit, the host link and the register bus in the same
place next to the same pins. The regions are set by ``flow/floorplan.py``,
which nextpnr runs before placement (``--pre-place``), and ``flow/pnr.sh``
uses it when ``FLOORPLAN=1`` is set. Each unit is matched by the hierarchy
prefix of its cell names, and only fabric cells (LUTs, flip-flops, RAM write
ports, EBRs) are constrained. I/O cells stay at their pins and clock buffers
where the clock plan puts them.

The 32 SDRAM read capture flops are fixed on every route, with or without the
regions, by ``flow/sdram_capture.py``. They run on sdram_clk_rd, while the
I/O cell of a DQ pin takes one clock and holds the sdram_clk output and
tristate registers, so they sit in the fabric. Each is bound to the first
logic tile (column 2) in its pad's row, the four pads of a row sharing slices
A and B of that tile, which keeps their pad routes short and alike. An
earlier form held them in small regions instead, and the static placer's
strict legalisation did not end with it.

Layout
------

Coordinates are nextpnr tile columns (x, 0 at the left edge) and rows (y, 0 at
the top edge). Logic tiles span columns 2 to 124 and rows 2 to 93, and each
holds eight LUTs and eight flip-flops.

- Every port is placed against the die edge nearest the centroid of its own
  twelve RGMII pins, taken from the constraints file and the pin-to-tile map
  of the device database. Ports 1, 2 and 3 fall on the top edge, port 0 on
  the left and ports 4 to 7 on the right. Ports of one edge follow the order
  of their centroids along it.
- The right-edge ports share a strip 36 columns wide, and each grows downward
  until it holds its cells at the target fill.
- The host link takes a full-height strip just inside the right-edge ports,
  beside its right lanes, forwarded clock and return lanes.
- The top-edge ports and the register bus share a strip from row 2 to 38 and
  are placed as close to their pin centroids as the host link strip allows.
- The SDRAM unit grows upward from the lower-left corner in a strip 30
  columns wide, next to the DQ, command and clock pins of bank 6. Port 0
  takes the same strip between the top-edge units and the SDRAM unit.
- Group A (engine and mover of group 0) may use the left half of the die and
  group B the right half, each overlapping the middle by 10 columns. The
  group boxes also cover the shell regions of their half, so the engines fill
  whatever the shell leaves and take the EBR rows of their half.

The lane serializer logic of the host link (``link.lanes_tx``), the clock
block and the reset copies at the top level are left unconstrained. So are the
WAN ports' ACK scheduler tables (eight EBRs a port), because the top-edge port
boxes do not hold enough EBR sites for them beside the host link strip. A cell
of a carry chain, wide multiplexer or distributed RAM write cluster goes with
the unit that most named cells of its cluster belong to, since a cluster whose
cells are held in different places can never be placed.

Sizes
-----

The shell boxes are grown from fixed packed cell counts in the script, the
larger of the two variants for each unit on c4a8f17 with the cells of their
clusters, and not from the netlist being placed. Both variants therefore get
the same boxes, and the script stops nextpnr with an error if a unit of the
netlist does not fit its box in any resource. We aim at 70% of the LUT and
flip-flop sites of each box. The device is 77% full, and the engines may also
use the room the shell boxes leave.

=========== ================ ========== ========== =====
Unit        Box x0 y0 x1 y1  LUT cells  LUT sites  Fill
                             sized      of box
=========== ================ ========== ========== =====
Port 0      2 39 31 64       3,923      5,760      68%
Port 1      3 2 21 38        3,559      5,168      69%
Port 2      22 2 40 38       3,599      5,168      70%
Port 3      41 2 63 38       4,306      6,256      69%
Port 4      89 2 124 23      3,935      5,760      68%
Port 5      89 24 124 46     3,598      6,048      59%
Port 6      89 47 124 70     4,262      6,336      67%
Port 7      89 71 124 91     3,852      5,760      67%
Registers   64 2 73 38       1,450      2,720      53%
SDRAM unit  2 71 31 93       3,560      5,280      67%
Host link   74 2 88 93       7,070      10,200     69%
Group A     2 2 73 93        netlist    48,960     see below
Group B     54 2 124 93      netlist    48,280     see below
=========== ================ ========== ========== =====

The boxes are those that the script printed for the storage netlist of c4a8f17
(runs/floorplan_c4a8f17.md). Ports 5 and 6 are emptier than the target because
each reaches down to the next EBR row. Counting the shell at its own fill, group
A has 28,648 LUT sites left for 10,421 packed cells and group B 22,559 for
10,346 in the storage variant.

Status
------

The regions are off by default in ``flow/pnr.sh``, because no run with them has
finished placement (runs/floorplan_c4a8f17.md, and runs/floorplan_trial.md
before it). With regions, both the static and the heap placer end their
analytic phase with about twice the overlap of a run without them, and the
static placer's strict legalisation did not end within 25 minutes on either
variant, while the heap placer gave up on a carry chain of the SDRAM unit.
Three forms of the regions have now missed (grown from each netlist at 85%,
fixed at 70%, fixed at 70% with whole clusters), so the shell is not held in
place and the two variants do not share one placement of it.

Limits of the layout
--------------------

- The RGMII pins of ports 1 and 2 are interleaved along bank 0, each port
  spreading over about 55 columns, so no box lies beside all of its pins.
- Port 3 and the register bus are pushed left of their pins (columns 71 to
  110) by the host link strip.
- A unit that grows past its fixed count fills its box further, and one that
  grows past the box stops the run, so the counts must be raised by hand.

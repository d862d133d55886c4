import collections
import json
import os
import re

FILL = float(os.environ.get("FLOORPLAN_FILL", "0.70"))
LPF = os.environ.get("FLOORPLAN_LPF", "constr/toe.lpf")
IODB = os.environ.get("FLOORPLAN_IODB",
                      "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# DIE GRID
capacity = collections.defaultdict(int)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in FABRIC:
        location = ctx.getBelLocation(bel)
        capacity[(kind, location.x, location.y)] += 1
columns = sorted({x for kind, x, y in capacity if kind == "TRELLIS_COMB"})
rows = sorted({y for kind, x, y in capacity if kind == "TRELLIS_COMB"})
left, right, top, bottom = columns[0], columns[-1], rows[0], rows[-1]


def sites(kind, box):
    x0, y0, x1, y1 = box
    return sum(count for (k, x, y), count in capacity.items()
               if k == kind and x0 <= x <= x1 and y0 <= y <= y1)


# UNITS AND THEIR CELLS
units = {}
for index in range(8):
    units["port%d" % index] = ["g_port[%d].unit." % index]
for index in range(2):
    units["group%d" % index] = ["g_group[%d].engine." % index, "g_group[%d].mover." % index,
                                "g_group[%d].result." % index]
units["sdram"] = ["sdram."]
units["registers"] = ["registers."]
# The lane serializers sit in the I/O cells of both sides, so their few fabric
# cells are left free to follow them.
units["link"] = ["link."]
# The WAN ACK scheduler tables (8 EBRs a port) are left free as well, because
# the top-edge port boxes hold too few EBR sites for them beside the host link.
skipped = ("link.lanes_tx.",) + tuple("g_port[%d].unit.scheduler.g_block_table." % index
                                      for index in range(8))

def unit_of(name):
    if name.startswith(skipped):
        return None
    for unit, prefixes in units.items():
        if name.startswith(tuple(prefixes)):
            return unit
    return None


# CELL CLUSTERS
# Carry chains, wide multiplexers and distributed RAM write ports are placed as
# one cluster, whose cells can carry names of different units or none. A
# cluster with mixed constraints never legalises, so every cell of a cluster
# takes the unit that most of its named cells belong to.
LINKS = {"FCO": ("FCI",), "OFX": ("FXA", "FXB"), "WDO0": ("WD",), "WDO1": ("WD",),
         "WDO2": ("WD",), "WDO3": ("WD",), "WADO0": ("WAD0",), "WADO1": ("WAD1",),
         "WADO2": ("WAD2",), "WADO3": ("WAD3",), "WCKO": ("WCK",), "WREO": ("WRE",)}
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if str(port_name) not in LINKS or port.net is None:
            continue
        for user in port.net.users:
            if str(user.port) in LINKS[str(port_name)]:
                parent[root(str(user.cell.name))] = root(name)

votes = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    unit = unit_of(name)
    if unit is not None:
        votes[root(name)][unit] += 1

members = collections.defaultdict(list)
demand = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in FABRIC:
        continue
    cluster = root(name)
    unit = votes[cluster].most_common(1)[0][0] if votes.get(cluster) else unit_of(name)
    if unit is not None:
        members[unit].append(name)
        demand[unit][kind] += 1

# SHELL SIZES
# The shell boxes grow from these packed cell counts, the larger of the two
# variants' on c4a8f17 with the cells of their clusters, and not from the netlist, so that both variants get the
# same boxes.
SIZES = {
    "port0": {"TRELLIS_COMB": 3923, "TRELLIS_FF": 3391, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port1": {"TRELLIS_COMB": 3559, "TRELLIS_FF": 3390, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port2": {"TRELLIS_COMB": 3599, "TRELLIS_FF": 3390, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port3": {"TRELLIS_COMB": 4306, "TRELLIS_FF": 3391, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port4": {"TRELLIS_COMB": 3935, "TRELLIS_FF": 3391, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port5": {"TRELLIS_COMB": 3598, "TRELLIS_FF": 3390, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port6": {"TRELLIS_COMB": 4262, "TRELLIS_FF": 3390, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "port7": {"TRELLIS_COMB": 3852, "TRELLIS_FF": 3391, "TRELLIS_RAMW": 94, "DP16KD": 2},
    "registers": {"TRELLIS_COMB": 1450, "TRELLIS_FF": 1763, "TRELLIS_RAMW": 16, "DP16KD": 2},
    "sdram": {"TRELLIS_COMB": 3560, "TRELLIS_FF": 2234, "TRELLIS_RAMW": 62, "DP16KD": 4},
    "link": {"TRELLIS_COMB": 7070, "TRELLIS_FF": 4834, "TRELLIS_RAMW": 115, "DP16KD": 15},
}

# PIN LOCATIONS
pio = json.load(open(IODB))["packages"]["CABGA554"]
pins = collections.defaultdict(list)
with open(LPF) as handle:
    for line in handle:
        match = re.match(r'LOCATE COMP "(\w+)(?:\[(\d+)\])?" SITE "(\w+)";', line)
        if not match:
            continue
        port, bit, site = match.group(1), match.group(2), match.group(3)
        if port.startswith("rgmii_"):
            index = int(bit) // 4 if port in ("rgmii_rxd", "rgmii_txd") else int(bit)
            unit = "port%d" % index
        elif port.startswith("qspi_"):
            unit = "registers"
        else:
            continue
        pins[unit].append((pio[site]["col"], pio[site]["row"]))


def centre(unit):
    points = pins[unit]
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def edge(unit):
    x, y = centre(unit)
    distances = {"left": x - left, "right": right - x, "top": y - top, "bottom": bottom - y}
    return min(distances, key=distances.get)


# REGION GROWTH
# A box grows one column or row at a time away from its edge or along it until
# it holds the unit at the target fill in every fabric resource it uses.
def fits(unit, box, fill):
    return all(sites(kind, box) * fill >= count for kind, count in SIZES[unit].items())


def grow_along(unit, axis, low, high, across, start, fill):
    if axis == "x":
        make = lambda a, b: (a, across[0], b, across[1])
    else:
        make = lambda a, b: (across[0], a, across[1], b)
    a = b = max(low, min(high, int(round(start))))
    while not fits(unit, make(a, b), fill):
        if a > low and (b >= high or (b - start) >= (start - a)):
            a -= 1
        elif b < high:
            b += 1
        else:
            raise SystemExit("floorplan: %s does not fit in %s" % (unit, make(a, b)))
    return make(a, b)


regions = {}

# Right edge: a strip of ports beside banks 2 and 3, then the host link inside it
strip_width = int(os.environ.get("FLOORPLAN_PORT_STRIP", "36"))
port_x0 = right - strip_width + 1
edge_ports = collections.defaultdict(list)
for index in range(8):
    edge_ports[edge("port%d" % index)].append("port%d" % index)

cursor = top
for unit in sorted(edge_ports["right"], key=lambda u: centre(u)[1]):
    regions[unit] = grow_along(unit, "y", cursor, bottom, (port_x0, right), cursor, FILL)
    cursor = regions[unit][3] + 1

link_x1 = port_x0 - 1
link_x0 = link_x1
while not fits("link", (link_x0, top, link_x1, bottom), FILL):
    link_x0 -= 1
regions["link"] = (link_x0, top, link_x1, bottom)

# Top edge: ports of banks 0 and 1 and the register port, in pin order
strip_depth = int(os.environ.get("FLOORPLAN_TOP_DEPTH", "38"))
top_units = sorted(edge_ports["top"] + ["registers"], key=lambda u: centre(u)[0])
widths = {}
for unit in top_units:
    widths[unit] = 1
    while not fits(unit, (left, top, left + widths[unit] - 1, strip_depth), FILL):
        widths[unit] += 1
cursor = left
for position, unit in enumerate(top_units):
    behind = sum(widths[other] for other in top_units[position:])
    start = max(cursor, min(int(centre(unit)[0] - widths[unit] / 2), link_x0 - behind))
    regions[unit] = (start, top, start + widths[unit] - 1, strip_depth)
    cursor = start + widths[unit]
if cursor > link_x0:
    raise SystemExit("floorplan: top edge units overrun the host link at column %d" % link_x0)

# Left edge: port 0 at its pins, the SDRAM unit in the lower corner
left_width = int(os.environ.get("FLOORPLAN_LEFT_WIDTH", "30"))
sdram_y0 = bottom
while not fits("sdram", (left, sdram_y0, left + left_width - 1, bottom), FILL):
    sdram_y0 -= 1
regions["sdram"] = (left, sdram_y0, left + left_width - 1, bottom)
for unit in edge_ports["left"]:
    regions[unit] = grow_along(unit, "y", strip_depth + 1, sdram_y0 - 1,
                               (left, left + left_width - 1), centre(unit)[1], FILL)

# Middle: each group engine and its mover take one half of the die around the
# shell regions of that half. The halves overlap in the middle because the
# host link and five ports sit on the right.
overlap = int(os.environ.get("FLOORPLAN_OVERLAP", "10"))
split = (left + right) // 2
shell = dict(regions)
regions["group0"] = (left, top, split + overlap, bottom)
regions["group1"] = (split + 1 - overlap, top, right, bottom)


def shared(box, other):
    x0, y0 = max(box[0], other[0]), max(box[1], other[1])
    x1, y1 = min(box[2], other[2]), min(box[3], other[3])
    if x0 > x1 or y0 > y1:
        return 0
    return sites("TRELLIS_COMB", (x0, y0, x1, y1)) / sites("TRELLIS_COMB", other)


for unit in ("group0", "group1"):
    box = regions[unit]
    taken = sum(demand[other]["TRELLIS_COMB"] * shared(box, shell[other]) for other in shell)
    free = sites("TRELLIS_COMB", box) - taken
    print("floorplan: %s has %d LUT sites left by the shell for %d LUTs, fill %.2f"
          % (unit, free, demand[unit]["TRELLIS_COMB"], demand[unit]["TRELLIS_COMB"] / free))

# CONSTRAINTS
for unit, box in sorted(regions.items()):
    if unit not in demand:
        raise SystemExit("floorplan: no cells found for %s" % unit)
    for kind, count in demand[unit].items():
        available = sites(kind, box)
        if count > available:
            raise SystemExit("floorplan: %s needs %d %s in %s, which holds %d"
                             % (unit, count, kind, box, available))
    ctx.createRectangularRegion(unit, *box)
    for name in members[unit]:
        ctx.constrainCellToRegion(name, unit)
    fills = ", ".join("%s %d/%d" % (kind, count, sites(kind, box))
                      for kind, count in sorted(demand[unit].items()))
    print("floorplan: %-9s box %3d %2d %3d %2d  %s" % ((unit,) + box + (fills,)))

for unit in units:
    if unit not in regions:
        raise SystemExit("floorplan: no region for %s" % unit)

if os.environ.get("FLOORPLAN_CHECK_ONLY") == "1":
    raise SystemExit("floorplan: boxes checked, placement not run")

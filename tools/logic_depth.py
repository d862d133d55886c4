"""LUT levels in front of every flip-flop of a synth_ecp5 netlist, for the flops of chosen clocks.

  python3 tools/logic_depth.py build/storage/toe_top.json --clock host_clk --min 6
  python3 tools/logic_depth.py NETLIST --clock host_clk --trace 'link.intake.offer_entry[0]_TRELLIS_FF_Q_9'

A level is one LUT4. A carry cell counts 0.15, a distributed RAM read 1, and a block RAM
output without its output register 3, so that the figure stays a count of LUTs where no
RAM is in the path. Paths start at flip-flops, block RAM outputs, inputs and constants.
Each endpoint (D, CE or LSR of a flip-flop) is listed once with its deepest start, and
flops of one register with the same start are folded into one line. The figure is a
count of logic levels only; routing delay is read from the place and route reports.
"""
import argparse
import json
import re
import sys

COMBINATIONAL = {"LUT4": 1.0, "CCU2C": 0.15, "PFUMX": 0.3, "L6MUX21": 0.3}


def load(path):
    netlist = json.load(open(path))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("logic_depth: the netlist has no single top module")
    top = tops[0]
    cells = top["cells"]
    for cell in cells.values():
        cell["type"] = cell["type"].split("\\")[-1]
    aliases = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append(name)
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
    return cells, aliases, driver


class Depth:
    def __init__(self, cells, driver):
        self.cells = cells
        self.driver = driver
        self.memo = {}

    def inputs(self, cell):
        if cell["type"] == "TRELLIS_DPR16X4":
            ports = ["RAD"]
        else:
            ports = [p for p, d in cell["port_directions"].items() if d == "input"]
        for port in ports:
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    yield bit

    def arrival(self, bit):
        """(levels, start cell, previous bit) for a net bit, computed without recursion"""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = (0.0, "input or constant", None)
                stack.pop()
                continue
            name, _ = source
            cell = self.cells[name]
            kind = cell["type"]
            if kind in COMBINATIONAL or kind == "TRELLIS_DPR16X4":
                pending = [b for b in self.inputs(cell) if b not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                best = (0.0, name, None)
                for b in self.inputs(cell):
                    if self.memo[b][0] >= best[0] or best[2] is None:
                        best = (self.memo[b][0], self.memo[b][1], b)
                weight = COMBINATIONAL.get(kind, 1.0)
                self.memo[top] = (best[0] + weight, best[1], best[2])
            elif kind in ("DP16KD", "PDPW16KD"):
                registered = cell["parameters"].get("REGMODE_A", "NOREG") != "NOREG" or \
                    cell["parameters"].get("REGMODE", "NOREG") != "NOREG"
                self.memo[top] = (0.0 if registered else 3.0, name, None)
            else:
                self.memo[top] = (0.0, name, None)
            stack.pop()
        return self.memo[bit]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", default=[],
                        help="substring of a name of the flops' clock net; repeatable")
    parser.add_argument("--min", type=float, default=6.0, help="list endpoints with at least this many levels")
    parser.add_argument("--trace", help="print the deepest path into the D input of this flip-flop cell")
    args = parser.parse_args()

    cells, aliases, driver = load(args.netlist)
    depth = Depth(cells, driver)

    if args.trace:
        if args.trace not in cells or cells[args.trace]["type"] != "TRELLIS_FF":
            sys.exit(f"logic_depth: no flip-flop cell named {args.trace}")
        bit = cells[args.trace]["connections"]["DI"][0]
        while isinstance(bit, int):
            levels, _, previous = depth.arrival(bit)
            source = driver.get(bit)
            kind = cells[source[0]]["type"] if source else "input"
            print(f"{levels:6.2f} {kind:16} {min(aliases.get(bit, ['?']), key=len)}")
            bit = previous
        return

    if not args.clock:
        sys.exit("logic_depth: give at least one --clock")
    rows = {}
    clocks_seen = set()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock_bit = cell["connections"]["CLK"][0]
        names = aliases.get(clock_bit, [])
        if not any(c in n for c in args.clock for n in names):
            continue
        clocks_seen.add(min(names, key=len))
        register = re.sub(r"_TRELLIS_FF.*$", "", name)
        for port in ("DI", "CE", "LSR"):
            bit = cell["connections"].get(port, [None])[0]
            if not isinstance(bit, int):
                continue
            levels, start, _ = depth.arrival(bit)
            if levels < args.min:
                continue
            key = (register, port, re.sub(r"_TRELLIS_FF.*$", "", start))
            rows[key] = max(rows.get(key, 0.0), levels)
    if not clocks_seen:
        sys.exit("logic_depth: no flip-flop is clocked by a net named like " + ", ".join(args.clock))
    print(f"# {args.netlist}: flops of {', '.join(sorted(clocks_seen))}, endpoints of {args.min:g} levels or more")
    for (register, port, start), levels in sorted(rows.items(), key=lambda r: (-r[1], r[0])):
        print(f"{levels:6.2f}  {register} {port}  <- {start}")


if __name__ == "__main__":
    main()

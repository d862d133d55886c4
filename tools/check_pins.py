#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# BANK PLAN
BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "2.5", 4: "3.3", 6: "3.3", 7: "2.5"}
SIDE_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8
PREFER_C_PCLK_BANKS = {2, 3, 7}
LEFT_LANES = 4
RX_BANK = [7, 0, 0, 1, 2, 2, 3, 3]   # RGMII receive pins of ports 0 to 7
TX_BANK = [7, 0, 0, 1, 1, 2, 3, 3]   # RGMII transmit pins

# The routing database has no dedicated path from the PCLKT1_1 pad to the clock
# network, so nextpnr reaches the DCC through fabric from that pin.
NO_DEDICATED_CLOCK_ROUTE = {"PCLKT1_1"}

IO_VCCIO = {"LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DRIVES = {"4", "8", "12", "16"}


def expected_ports():
    ports = {}

    def add(name, direction, io_type, banks, rx_clock_bank=None):
        ports[name] = dict(direction=direction, io_type=io_type, banks=set(banks),
                           rx_clock_bank=rx_clock_bank)

    add("clk25", "in", "LVCMOS25", [7])
    add("phy_mdc", "out", "LVCMOS25", [7])
    add("phy_mdio", "inout", "LVCMOS25", [7])
    add("phy_reset_n", "out", "LVCMOS25", [7])

    for port, (rx_bank, tx_bank) in enumerate(zip(RX_BANK, TX_BANK)):
        add(f"rgmii_rxc[{port}]", "in", "LVCMOS25", [rx_bank], rx_clock_bank=rx_bank)
        add(f"rgmii_rx_ctl[{port}]", "in", "LVCMOS25", [rx_bank])
        add(f"rgmii_txc[{port}]", "out", "LVCMOS25", [tx_bank])
        add(f"rgmii_tx_ctl[{port}]", "out", "LVCMOS25", [tx_bank])
        for bit in range(4 * port, 4 * port + 4):
            add(f"rgmii_rxd[{bit}]", "in", "LVCMOS25", [rx_bank])
            add(f"rgmii_txd[{bit}]", "out", "LVCMOS25", [tx_bank])

    for name in ["sdram_clk_o", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]:
        add(name, "out", "LVCMOS33", [4, 6])
    for name, width in [("sdram_ba", 2), ("sdram_a", 13), ("sdram_dqm", 4)]:
        for bit in range(width):
            add(f"{name}[{bit}]", "out", "LVCMOS33", [4, 6])
    for bit in range(32):
        add(f"sdram_dq[{bit}]", "inout", "LVCMOS33", [4, 6])

    for lane in range(18):
        add(f"link_tx_p[{lane}]", "out", "LVDS", [7] if lane < LEFT_LANES else [2, 3])
    add("link_clk_p", "out", "LVDS", [2, 3])
    for lane in range(3):
        add(f"link_rx_p[{lane}]", "in", "LVDS", [3])

    add("qspi_sck", "in", "LVCMOS25", [1])
    add("qspi_cs_n", "in", "LVCMOS25", [1])
    for bit in range(4):
        add(f"qspi_io[{bit}]", "inout", "LVCMOS25", [1])
    return ports


def expected_clocks():
    clocks = {("PORT", "clk25"): 25.0}
    for port in range(8):
        clocks[("PORT", f"rgmii_rxc[{port}]")] = 125.0
    for net, mhz in [("tx_clk", 125.0), ("sdram_clk", 125.0), ("sdram_clk_pin", 125.0),
                     ("sdram_clk_rd", 125.0), ("eng_clk", 90.0), ("host_eclk", 300.0),
                     ("host_clk", 150.0), ("host_eclk_l", 300.0), ("host_clk_l", 150.0)]:
        clocks[("NET", net)] = mhz
    return clocks


# LPF PARSER
LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_0-9]+=[A-Z_0-9.]+)+)\s*;$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ\s*;$')
BANK_RE = re.compile(r'^BANK\s+([0-9])\s+VCCIO\s+([0-9.]+)\s+V\s*;$')


def parse_lpf(path, errors):
    locate, iobuf, frequency, bank_vccio = {}, {}, {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        match = LOCATE_RE.match(line)
        if match:
            name, site = match.groups()
            if name in locate:
                errors.append(f"{where}: {name} is located twice")
            locate[name] = (site, where)
            continue
        match = IOBUF_RE.match(line)
        if match:
            name = match.group(1)
            if name in iobuf:
                errors.append(f"{where}: {name} has two IOBUF lines")
            iobuf[name] = (dict(item.split("=") for item in match.group(2).split()), where)
            continue
        match = FREQUENCY_RE.match(line)
        if match:
            kind, name, mhz = match.groups()
            if (kind, name) in frequency:
                errors.append(f"{where}: {kind} {name} has two FREQUENCY lines")
            frequency[(kind, name)] = (float(mhz), where)
            continue
        match = BANK_RE.match(line)
        if match:
            bank_vccio[int(match.group(1))] = (match.group(2), where)
            continue
        errors.append(f"{where}: line not understood: {line}")
    return locate, iobuf, frequency, bank_vccio


# DEVICE DATABASE
def load_package(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(item["row"], item["col"], item["pio"]): item for item in database["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        item = metadata[key]
        pins[pin] = dict(row=key[0], col=key[1], pio=key[2], bank=item["bank"],
                         function=item.get("function", ""))
        by_site[key] = pin
    return pins, by_site


def check(lpf_path, iodb_path, top_json=None, top_name=None):
    errors = []
    ports = expected_ports()
    locate, iobuf, frequency, bank_vccio = parse_lpf(lpf_path, errors)
    pins, by_site = load_package(iodb_path)

    # PORT LIST
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append(f"{name}: not a top-level port of the plan")
    for name in ports:
        if name not in locate:
            errors.append(f"{name}: no LOCATE line")
        if name not in iobuf:
            errors.append(f"{name}: no IOBUF line")

    # PINS
    users = defaultdict(list)
    bank_needs = defaultdict(dict)
    rx_clock_pins = {}
    for name, (site, where) in sorted(locate.items()):
        spec = ports.get(name)
        if spec is None:
            continue
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{where}: {name} on {site}, which is not a pin of {PACKAGE}")
            continue
        bank = pin["bank"]
        users[site].append(name)
        if bank == CONFIG_BANK:
            errors.append(f"{where}: {name} on {site} in bank {CONFIG_BANK}, kept for configuration")
        if bank not in spec["banks"]:
            allowed = " or ".join(str(b) for b in sorted(spec["banks"]))
            errors.append(f"{where}: {name} on {site} in bank {bank}, plan has bank {allowed}")

        attrs = iobuf.get(name, ({}, where))[0]
        io_type = attrs.get("IO_TYPE")
        if io_type != spec["io_type"]:
            errors.append(f"{where}: {name} IO_TYPE {io_type}, plan has {spec['io_type']}")
            continue
        for key, value in attrs.items():
            if key == "IO_TYPE":
                continue
            if key == "DRIVE" and (spec["direction"] == "in" or io_type != "LVCMOS33" or value not in DRIVES):
                errors.append(f"{where}: {name} DRIVE={value} not allowed on this {io_type} {spec['direction']}"
                              " (the bitstream sets drive on 3.3 V outputs only)")
            elif key == "SLEWRATE" and (spec["direction"] == "in" or io_type == "LVDS" or value not in ("FAST", "SLOW")):
                errors.append(f"{where}: {name} SLEWRATE={value} not allowed here")
            elif key == "PULLMODE" and (io_type == "LVDS" or value not in ("UP", "DOWN", "NONE")):
                errors.append(f"{where}: {name} PULLMODE={value} not allowed here")
            elif key == "DIFFRESISTOR" and (io_type != "LVDS" or spec["direction"] != "in" or value != "100"):
                errors.append(f"{where}: {name} DIFFRESISTOR={value} only suits an LVDS input (100)")
            elif key not in ("DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR"):
                errors.append(f"{where}: {name} unknown IOBUF setting {key}")

        if io_type == "LVDS":
            if bank not in SIDE_BANKS or pin["pio"] != "A":
                errors.append(f"{where}: LVDS {name} on {site} (bank {bank}, PIO {pin['pio']}), "
                              f"needs the A pin of a pair in bank {sorted(SIDE_BANKS)}")
            else:
                complement = by_site.get((pin["row"], pin["col"], "B"))
                if complement is None:
                    errors.append(f"{where}: LVDS {name} on {site} has no bonded B pin")
                else:
                    users[complement].append(f"{name} (N side)")
            if spec["direction"] == "out":
                bank_needs[bank].setdefault("2.5", []).append(name)
        else:
            bank_needs[bank].setdefault(IO_VCCIO[io_type], []).append(name)

        if spec["rx_clock_bank"] is not None:
            function = pin["function"]
            if not function.startswith("PCLKT") or bank != spec["rx_clock_bank"]:
                errors.append(f"{where}: {name} on {site} ({function or 'general I/O'}, bank {bank}), "
                              f"needs a PCLKT input of bank {spec['rx_clock_bank']}")
            elif function in NO_DEDICATED_CLOCK_ROUTE:
                errors.append(f"{where}: {name} on {site} ({function}), which has no dedicated "
                              "route to the clock network in the routing database")
            else:
                rx_clock_pins[name] = (site, where)

    for site, names in sorted(users.items()):
        if len(names) > 1:
            errors.append(f"{site} used more than once: {', '.join(names)}")

    # RECEIVE CLOCKS ON A PINS
    # In the side banks an RXC may sit on an A pin only when the C-pin PCLKT input
    # of its bank is already taken, so that A/B pairs stay free for the link.
    for name, (site, where) in sorted(rx_clock_pins.items()):
        pin = pins[site]
        if pin["bank"] in PREFER_C_PCLK_BANKS and pin["pio"] == "A":
            c_inputs = [p for p, info in pins.items()
                        if info["bank"] == pin["bank"] and info["pio"] == "C"
                        and info["function"].startswith("PCLKT")]
            if any(not any(n.startswith("rgmii_rxc") for n in users.get(p, [])) for p in c_inputs):
                errors.append(f"{where}: {name} on A pin {site} while a C-pin PCLKT input of "
                              f"bank {pin['bank']} is free")

    # BANK SUPPLIES
    for bank, needs in sorted(bank_needs.items()):
        if len(needs) > 1:
            detail = "; ".join(f"{v} V for {', '.join(sorted(n)[:3])}" for v, n in sorted(needs.items()))
            errors.append(f"bank {bank}: conflicting VCCIO ({detail})")
        for vccio in needs:
            if BANK_VCCIO.get(bank) != vccio:
                errors.append(f"bank {bank}: I/O needs {vccio} V, plan has {BANK_VCCIO.get(bank)} V")
            declared = bank_vccio.get(bank)
            if declared is None:
                errors.append(f"bank {bank}: used, but no BANK VCCIO line")
            elif declared[0] != vccio:
                errors.append(f"{declared[1]}: bank {bank} declared {declared[0]} V, its I/O needs {vccio} V")
    for bank, (vccio, where) in sorted(bank_vccio.items()):
        if BANK_VCCIO.get(bank) != vccio:
            errors.append(f"{where}: bank {bank} declared {vccio} V, plan has {BANK_VCCIO.get(bank)} V")

    # CLOCK CONSTRAINTS
    clocks = expected_clocks()
    for key, mhz in clocks.items():
        found = frequency.get(key)
        if found is None:
            errors.append(f"no FREQUENCY {key[0]} {key[1]} {mhz:g} MHZ")
        elif abs(found[0] - mhz) > 1e-6:
            errors.append(f"{found[1]}: FREQUENCY {key[0]} {key[1]} is {found[0]:g} MHz, plan has {mhz:g}")
    for key, (mhz, where) in frequency.items():
        if key not in clocks:
            errors.append(f"{where}: FREQUENCY for {key[0]} {key[1]}, not a clock of the plan")

    # TOP-LEVEL NETLIST
    if top_json:
        errors += check_top_ports(top_json, top_name, ports)

    used = sum(len(v) for v in users.values())
    return errors, dict(ports=len(locate), pins=used, users=users, pins_db=pins)


def check_top_ports(path, top_name, ports):
    errors = []
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top_name not in modules:
        return [f"{path}: no module {top_name}"]
    seen = set()
    for name, port in modules[top_name]["ports"].items():
        width = len(port["bits"])
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        bits = [name] if width == 1 and name in ports else [f"{name}[{i}]" for i in range(width)]
        for bit in bits:
            seen.add(bit)
            if bit not in ports:
                errors.append(f"{path}: top port {bit} is not in the pin plan")
            elif ports[bit]["direction"] != direction:
                errors.append(f"{path}: top port {bit} is {direction}, plan has {ports[bit]['direction']}")
    for bit in ports:
        if bit not in seen:
            errors.append(f"{path}: plan port {bit} is missing from {top_name}")
    return errors


def check_routed_clocks(path):
    # Every receive clock and the oscillator must reach its DCC over the pin's own
    # PCLKT wire; a route through fabric wires shows up without one.
    errors = []
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    netnames = next(iter(modules.values()))["netnames"]
    wanted = ["clk25"] + [f"rgmii_rxc[{port}]" for port in range(8)]
    for name in wanted:
        net = netnames.get(f"{name}$TRELLIS_IO_IN")
        if net is None:
            errors.append(f"{path}: no routed net {name}$TRELLIS_IO_IN")
            continue
        wires = net["attributes"].get("ROUTING", "").split(";")[0::3]
        if not any("G_JPCLKT" in wire for wire in wires):
            errors.append(f"{path}: {name} reaches the clock network through fabric ({' '.join(wires)})")
    return errors


def print_summary(result):
    per_bank = defaultdict(int)
    for site in result["users"]:
        per_bank[result["pins_db"][site]["bank"]] += 1
    total = defaultdict(int)
    for info in result["pins_db"].values():
        total[info["bank"]] += 1
    print("bank  used  pins")
    for bank in sorted(total):
        print(f"{bank:4d}  {per_bank[bank]:4d}  {total[bank]:4d}")


def main():
    parser = argparse.ArgumentParser(description="Check the LPF pin plan against the ECP5 I/O database.")
    parser.add_argument("lpf")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--top-json", help="yosys JSON netlist whose top ports must match the plan")
    parser.add_argument("--top", default="toe_top", help="top module name in --top-json")
    parser.add_argument("--routed", help="nextpnr --write JSON whose clock inputs must use PCLKT routes")
    parser.add_argument("--summary", action="store_true", help="print pins used per bank")
    args = parser.parse_args()

    try:
        errors, result = check(args.lpf, args.iodb, args.top_json, args.top)
        if args.routed:
            errors += check_routed_clocks(args.routed)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_pins: cannot run: {error}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"check_pins: FAIL {error}")
    if errors:
        print(f"check_pins: {len(errors)} errors in {args.lpf}")
        return 1
    print(f"check_pins: {args.lpf} passes, {result['ports']} ports on {result['pins']} pins")
    if args.summary:
        print_summary(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())

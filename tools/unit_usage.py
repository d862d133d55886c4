#!/usr/bin/env python3
"""LUT sites and flip-flops of a synthesized netlist, summed by hierarchy prefix."""
import argparse
import collections
import json
import re
import sys

SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
OUTPUTS = {"LUT4": ["Z"], "CCU2C": ["S0", "S1", "COUT"], "TRELLIS_DPR16X4": ["DO"],
           "TRELLIS_FF": ["Q"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = args.top or next(name for name, body in modules.items()
                           if body.get("attributes", {}).get("top"))
    module = modules[top]

    # Each bit takes the shortest public name that drives it
    bit_name = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or len(name) < len(bit_name[bit])):
                bit_name[bit] = name

    sites = collections.Counter()
    flops = collections.Counter()
    unnamed = 0
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind not in OUTPUTS:
            continue
        name = None
        for port in OUTPUTS[kind]:
            for bit in cell["connections"].get(port, []):
                if bit in bit_name:
                    name = bit_name[bit]
                    break
            if name:
                break
        if name is None:
            unnamed += 1
            unit = "(unnamed)"
        else:
            parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
            unit = ".".join(parts[:args.depth]) or "(top)"
        if kind == "TRELLIS_FF":
            flops[unit] += 1
        else:
            sites[unit] += SITES[kind]

    print(f"{'unit':60s} {'LUT sites':>10s} {'FFs':>8s}")
    for unit in sorted(set(sites) | set(flops), key=lambda u: -sites[u]):
        print(f"{unit:60s} {sites[unit]:10d} {flops[unit]:8d}")
    print(f"{'total':60s} {sum(sites.values()):10d} {sum(flops.values()):8d}")
    if unnamed:
        print(f"cells without a public output name: {unnamed}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

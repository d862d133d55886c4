#!/usr/bin/env python3
"""Checks the routed delay of every clock crossing in a nextpnr report against its bound."""
import argparse
import json
import re
import sys

# Bounds in the clock and reset plan, section Clock crossings. A pair not
# named here takes the period of the faster of its two clocks.
RESET_SOURCE = "clk25"
RESET_CYCLES = 3
FIXED_BOUNDS_NS = {("sdram_clk_rd", "sdram_clk"): 7.4}

# Crossings that the netlist must show. A pair missing from the report means
# the report or the netlist is not the one intended, so it fails the check.
EXPECTED = [("clk25", name) for name in ("eng_clk", "host_clk", "host_clk_l", "sdram_clk", "tx_clk")]
EXPECTED += [("eng_clk", name) for name in ("host_clk", "sdram_clk", "tx_clk")]
EXPECTED += [("eng_clk", f"rgmii_rxc[{port}]") for port in range(8)]
EXPECTED += [(f"rgmii_rxc[{port}]", "eng_clk") for port in range(8)]
EXPECTED += [("host_clk", "eng_clk"), ("host_clk", "host_clk_l"), ("host_clk", "sdram_clk"),
             ("host_clk_l", "host_clk"), ("sdram_clk", "eng_clk"), ("sdram_clk", "host_clk"),
             ("sdram_clk_rd", "sdram_clk"), ("tx_clk", "eng_clk")]

CLOCK = re.compile(r"^posedge \$glbnet\$([A-Za-z0-9_]+(?:\[\d+\])?)(?:\$TRELLIS_IO_IN)?$")


class CheckError(Exception):
    pass


def clock_name(text):
    match = CLOCK.match(text)
    if not match:
        raise CheckError(f"cannot parse clock '{text}'")
    return match.group(1)


def check(report):
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise CheckError(f"report has no {section} section")
    periods = {}
    for text, figures in report["fmax"].items():
        name = clock_name("posedge " + text)
        periods[name] = 1000.0 / float(figures["constraint"])

    rows = []
    seen = set()
    for path in report["critical_paths"]:
        source, sink = path.get("from"), path.get("to")
        if source is None or sink is None or "path" not in path:
            raise CheckError(f"path entry without from, to or path: {path!r:.120}")
        if "<async>" in (source, sink):
            rows.append((source, sink, None, None, "I/O path, not a crossing"))
            continue
        source, sink = clock_name(source), clock_name(sink)
        if source == sink:
            continue
        delay = sum(float(step["delay"]) for step in path["path"])
        if (source, sink) in FIXED_BOUNDS_NS:
            bound = FIXED_BOUNDS_NS[(source, sink)]
        elif source == RESET_SOURCE:
            if sink not in periods:
                raise CheckError(f"no period for {sink}")
            bound = RESET_CYCLES * periods[sink]
        else:
            if source not in periods or sink not in periods:
                raise CheckError(f"no period for {source} or {sink}")
            bound = min(periods[source], periods[sink])
        seen.add((source, sink))
        rows.append((source, sink, delay, bound, "met" if delay < bound else "MISSED"))

    missing = [pair for pair in EXPECTED if pair not in seen]
    return rows, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        rows, missing = check(report)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"error: {error}")
        return 1

    print("| from | to | routed ns | bound ns | result |")
    print("|---|---|---|---|---|")
    failed = False
    for source, sink, delay, bound, result in rows:
        if delay is None:
            print(f"| {source} | {sink} | | | {result} |")
            continue
        print(f"| {source} | {sink} | {delay:.2f} | {bound:.2f} | {result} |")
        failed |= result != "met"
    for source, sink in missing:
        print(f"| {source} | {sink} | | | MISSING from the report |")
        failed = True
    print(f"\n{'FAIL' if failed else 'PASS'}: {len(rows)} paths, {len(missing)} expected crossings missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

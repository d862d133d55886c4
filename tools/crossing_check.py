#!/usr/bin/env python3
"""Checks the routed delay of every clock crossing in a nextpnr report against its bound."""
import argparse
import json
import re
import sys

# Bounds in the clock and reset plan, section Clock crossings. A pair not
# named here takes the period of the faster of its two clocks. A fixed bound
# counts from the launching edge to the capturing edge, so the sink's setup
# is taken off it for the net timings, which end at the flip-flop's input.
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


def pair_bound(source, sink, periods):
    if (source, sink) in FIXED_BOUNDS_NS:
        return FIXED_BOUNDS_NS[(source, sink)]
    if source == RESET_SOURCE:
        if sink not in periods:
            raise CheckError(f"no period for {sink}")
        return RESET_CYCLES * periods[sink]
    if source not in periods or sink not in periods:
        raise CheckError(f"no period for {source} or {sink}")
    return min(periods[source], periods[sink])


def largest_setup(report):
    setups = [float(step["delay"]) for path in report["critical_paths"]
              for step in path["path"] if step.get("type") == "setup"]
    if not setups:
        raise CheckError("no setup step in the critical paths")
    return max(setups)


def direct_crossings(report, periods, path_delays):
    """Every net that ends in another clock's domain.

    The report gives each sink of a net its arrival time after the launching
    edge, clock-to-out and any logic before the net included, so each one is
    checked against its bound. It is also compared with the one path that
    nextpnr reports for the pair, which is often shorter. A net carries one
    clock, so a crossing through logic that also takes inputs of the sink's
    clock can be listed under that clock and not seen here.
    """
    worst = {}
    through_logic = {}
    for net in report["detailed_net_timings"]:
        if net.get("event", "<async>") == "<async>":
            continue
        source = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            if endpoint["event"] == "<async>":
                continue
            sink = clock_name(endpoint["event"])
            if sink == source:
                continue
            if net["port"] != "Q":
                through_logic[(source, sink)] = through_logic.get((source, sink), 0) + 1
            delay = max(float(value) for value in endpoint["delay"])
            if delay > worst.get((source, sink), (0.0, ""))[0]:
                worst[(source, sink)] = (delay, net["net"])

    setup = largest_setup(report)
    rows = []
    for pair in sorted(worst):
        source, sink = pair
        bound = pair_bound(source, sink, periods)
        if pair in FIXED_BOUNDS_NS:
            bound -= setup
        delay, net = worst[pair]
        reported = path_delays.get(pair)
        longer = reported is None or delay > reported + 0.005
        rows.append((source, sink, delay, bound, "yes" if longer else "no",
                     through_logic.get(pair, 0), net, "met" if delay < bound else "MISSED"))
    return rows


def check(report):
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise CheckError(f"report has no {section} section")
    periods = {}
    for text, figures in report["fmax"].items():
        name = clock_name("posedge " + text)
        periods[name] = 1000.0 / float(figures["constraint"])

    rows = []
    seen = set()
    path_delays = {}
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
        bound = pair_bound(source, sink, periods)
        seen.add((source, sink))
        path_delays[(source, sink)] = delay
        rows.append((source, sink, delay, bound, "met" if delay < bound else "MISSED"))

    missing = [pair for pair in EXPECTED if pair not in seen]
    return rows, missing, direct_crossings(report, periods, path_delays)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        rows, missing, direct = check(report)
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

    # CROSSING NETS
    print("\n| from | to | worst sink ns | bound ns | longer than reported path "
          "| sinks through logic | net | result |")
    print("|---|---|---|---|---|---|---|---|")
    for source, sink, delay, bound, longer, logic_sinks, net, result in direct:
        print(f"| {source} | {sink} | {delay:.2f} | {bound:.2f} | {longer} | {logic_sinks} | {net} | {result} |")
        failed |= result != "met"
    longer_pairs = sum(1 for row in direct if row[4] == "yes")
    logic_total = sum(row[5] for row in direct)
    print(f"\n{'FAIL' if failed else 'PASS'}: {len(rows)} paths, {len(missing)} expected crossings missing, "
          f"{len(direct)} pairs in the net timings, {longer_pairs} of them longer than the reported path, "
          f"{logic_total} sinks through logic")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Summarises one nextpnr run: clocks against targets, hold, use and worst paths."""
import argparse
import json
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF", "DELAYF"]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("report")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        fail(f"no log: {error}")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no report: {error}")
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            fail(f"report has no {section} section")

    # The last timing block of the log is the post-route analysis.
    blocks = log.split("Info: Routing complete")
    if len(blocks) < 2:
        fail("log shows no completed routing")
    post_route = blocks[-1]
    clocks = FMAX_LINE.findall(post_route)
    if not clocks:
        fail("no post-route clock figures in the log")

    # Every clock of the report must have its line in the log and no more.
    logged = {name for name, _, _, _ in clocks}
    if logged != set(report["fmax"]) or len(clocks) != len(logged):
        fail(f"post-route clocks of the log {sorted(logged)} differ from the report's "
             f"{sorted(report['fmax'])}")
    holds = [int(count) for count in HOLD_LINE.findall(post_route)]

    print(f"## {args.variant}, seed {args.seed}\n")
    print("| clock | target MHz | achieved MHz | setup |")
    print("|---|---|---|---|")
    failed = False
    for name, achieved, verdict, target in clocks:
        short = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        print(f"| {short} | {float(target):.1f} | {float(achieved):.1f} | {'met' if verdict == 'PASS' else 'missed'} |")
        failed |= verdict != "PASS"
    hold_count = sum(holds)
    print(f"\nHold: {hold_count} violations reported after routing.\n")
    failed |= hold_count > 0

    print("| resource | used | available |")
    print("|---|---|---|")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry:
            print(f"| {name} | {entry['used']} | {entry['available']} |")

    print("\nWorst paths:\n")
    for path in report["critical_paths"][:4]:
        steps = path.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        print(f"- {path.get('from')} to {path.get('to')}: {delay:.2f} ns, {len(steps)} steps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

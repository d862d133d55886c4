"""Usage: python3 tools/coverage_report.py COVERAGE.dat [--target PERCENT] [--rtl DIR]
                                         [--output FILE] [--missed N] [--sources FILE...]
"""
import argparse
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
LINE_TYPES = ("line", "branch")


class CoverageError(Exception):
    pass


def lines_of(ranges, where):
    lines = set()
    for item in ranges.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item)
        if not match:
            raise CoverageError(f"{where}: line list '{ranges}' does not parse")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise CoverageError(f"{where}: line list '{ranges}' runs backwards")
        lines.update(range(first, last + 1))
    return lines


def read_points(path):
    """Per source file, the hit state of every line: {file: {line: hit}}."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: no such coverage file")
    with open(path, encoding="latin-1") as handle:
        text = handle.read()
    if not text:
        raise CoverageError(f"{path}: empty")
    if not text.endswith("\n"):
        raise CoverageError(f"{path}: last line is not terminated, the file looks truncated")

    files = {}
    points = 0
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        if number == 1:
            if line != HEADER:
                raise CoverageError(f"{where}: expected '{HEADER}', found '{line[:60]}'")
            continue
        if not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{where}: does not parse: '{line[:80]}'")
        fields = {}
        for pair in match.group(1).split("\x01")[1:]:
            key, separator, value = pair.partition("\x02")
            if not separator:
                raise CoverageError(f"{where}: field '{pair[:40]}' has no value")
            fields[key] = value
        for key in ("f", "l", "t", "h"):
            if key not in fields:
                raise CoverageError(f"{where}: point without field '{key}'")
        points += 1
        if fields["t"] not in LINE_TYPES or "S" not in fields:
            continue

        # A line is hit when any point listing it, in any instance, was reached. An empty
        # else or a case item without statements has no line list and adds no line.
        hit = int(match.group(2)) > 0
        source = files.setdefault(os.path.normpath(fields["f"]), {})
        for number_in_source in lines_of(fields["S"], where):
            source[number_in_source] = source.get(number_in_source, False) or hit
    if points == 0:
        raise CoverageError(f"{path}: no coverage points")
    return files


def ranges_of(numbers):
    numbers = sorted(numbers)
    ranges = []
    for number in numbers:
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in ranges)


def main(argv):
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from a Verilator "
                                     "coverage file.")
    parser.add_argument("coverage")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "rtl"))
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--sources", nargs="*", default=[],
                        help="RTL files that must have line points, so that a file cut "
                        "short between two points still fails")
    parser.add_argument("--output", help="also write the table to this file")
    parser.add_argument("--missed", type=int, default=0,
                        help="list the missed lines of the N files with the lowest coverage")
    arguments = parser.parse_args(argv[1:])

    rtl = os.path.normpath(os.path.abspath(arguments.rtl))
    if not os.path.isdir(rtl):
        print(f"coverage: FAIL: no RTL folder {rtl}")
        return 1
    try:
        files = read_points(arguments.coverage)
    except (CoverageError, OSError) as error:
        print(f"coverage: FAIL: {error}")
        return 1

    # RTL FILES ONLY
    table = []
    for path in sorted(files):
        if not path.startswith(rtl + os.sep):
            continue
        lines = files[path]
        hit = sum(lines.values())
        table.append((os.path.relpath(path, os.path.dirname(rtl)), len(lines), hit,
                      sorted(number for number, state in lines.items() if not state)))
    if not table:
        print(f"coverage: FAIL: no coverage point lies in {rtl}")
        return 1

    # A module of only instances or continuous assignments has no line points, so it is
    # named in the table rather than taken for a truncated file.
    absent = []
    for source in arguments.sources:
        path = os.path.normpath(os.path.abspath(source))
        if path in files:
            continue
        if not os.path.isfile(path):
            print(f"coverage: FAIL: no such source {source}")
            return 1
        with open(path) as handle:
            code = re.sub(r"//.*", "", handle.read())
        procedural = re.search(r"\b(always\w*|initial|function|task)\b", code)
        if procedural:
            print(f"coverage: FAIL: no line points for {source}, which has procedural code")
            return 1
        absent.append(os.path.relpath(path, os.path.dirname(rtl)))

    # TABLE
    total_lines = sum(row[1] for row in table)
    total_hit = sum(row[2] for row in table)
    total = 100.0 * total_hit / total_lines
    report = ["| File | Lines | Hit | Coverage |", "|---|---:|---:|---:|"]
    for name, count, hit, _ in table:
        report.append(f"| {name} | {count} | {hit} | {100.0 * hit / count:.1f}% |")
    report.append(f"| total | {total_lines} | {total_hit} | {total:.1f}% |")
    if absent:
        report.append("")
        report.append("Without line points (instances and continuous assignments only): "
                      + ", ".join(absent))
    verdict = "PASS" if total >= arguments.target else "FAIL"
    report.append("")
    report.append(f"coverage: {verdict}: {total:.1f}% of {total_lines} RTL lines against "
                  f"{arguments.target:g}%, from {arguments.coverage}")
    print("\n".join(report))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(report) + "\n")

    # LOWEST FILES
    lowest = sorted(table, key=lambda row: (row[2] / row[1], row[0]))[:arguments.missed]
    for name, count, hit, missed in lowest:
        print(f"missed in {name} ({hit} of {count}): {ranges_of(missed)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))

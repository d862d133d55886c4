"""Usage: python3 tb/engine/run_cases.py VARIANT BUILD CASE..."""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
TIME_LIMIT = 900          # seconds a simulation


def run(command, log):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {TIME_LIMIT} s\n")
            return -1


def last_lines(path, count=8):
    with open(path) as handle:
        return [line.rstrip() for line in handle.readlines()[-count:]]


def case_variant(case):
    with open(case) as handle:
        for line in handle:
            match = re.match(r"\s*variant\s+(\w+)", line)
            if match:
                return match.group(1)
    return None


def run_case(variant, build, case):
    name = os.path.basename(case)[:-len(".case")]
    only = case_variant(case)
    if only is not None and only != variant:
        return name, f"not applicable ({only} only)", []
    directory = os.path.join(build, "cases", name)
    os.makedirs(directory, exist_ok=True)
    trace = os.path.join(directory, "trace.txt")
    actual = os.path.join(directory, "actual.txt")
    expected = os.path.join(directory, "expected.txt")
    steps = [
        ("inputs", [sys.executable, os.path.join(HERE, "make_inputs.py"), variant, case,
                    directory]),
        ("simulation", [os.path.join(build, "Vtb_engine"), f"+inputs={directory}",
                        f"+trace={trace}", f"+actual={actual}"]),
        ("replay", [sys.executable, "-m", "refmodel.replay", trace, expected]),
        ("compare", [sys.executable, os.path.join(HERE, "compare.py"), trace, expected, actual]),
    ]
    # Expectations written from the specification are checked ahead of the model.
    written = case[:-len(".case")] + ".expect"
    if os.path.exists(written):
        steps.insert(2, ("expectations", [sys.executable, os.path.join(HERE, "expect.py"), case,
                                          written, trace, actual]))
    for step, command in steps:
        log = os.path.join(directory, f"{step}.log")
        status = run(command, log)
        if status != 0:
            return name, f"FAIL ({step})", last_lines(log)
    return name, "PASS", last_lines(os.path.join(directory, "compare.log"), 2)[:1]


def main(argv):
    if len(argv) < 4:
        print("usage: run_cases.py VARIANT BUILD CASE...", file=sys.stderr)
        return 2
    variant, build, cases = argv[1], argv[2], sorted(argv[3:])
    results = []
    for case in cases:
        name, verdict, lines = run_case(variant, build, case)
        results.append((name, verdict))
        print(f"{variant} {name}: {verdict}")
        for line in lines:
            print(f"    {line}")
        sys.stdout.flush()
    print(f"\n| case ({variant}) | result |\n|---|---|")
    for name, verdict in results:
        print(f"| {name} | {verdict} |")
    skipped = sum(verdict.startswith("not applicable") for _, verdict in results)
    passed = sum(verdict == "PASS" for _, verdict in results)
    failed = len(results) - passed - skipped
    print(f"{passed} passed, {failed} failed, {skipped} not applicable")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

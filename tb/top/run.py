"""Usage: python3 tb/top/run.py VARIANT BUILD SCENARIO...
       python3 tb/top/run.py --plants VARIANT BUILD
"""
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "top")
WALL_LIMIT = int(os.environ.get("TOP_TB_WALL_LIMIT", "1800"))   # seconds a simulation
JOBS = int(os.environ.get("TOP_TB_JOBS", "3"))                   # simulations side by side


def run_one(variant, build, scenario):
    source = os.path.join(CASES, f"{scenario}.txt")
    run = os.path.join(build, scenario)
    if not os.path.exists(source):
        return "FAIL", f"no scenario file {source}"
    generated = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "top", "gen.py"), variant,
                                source, run], capture_output=True, text=True)
    if generated.returncode == 3:
        return "N/A", generated.stdout.strip()
    if generated.returncode != 0:
        return "FAIL", generated.stdout + generated.stderr

    start = time.time()
    with open(os.path.join(run, "sim.log"), "w") as log:
        try:
            simulated = subprocess.run([os.path.join(build, "Vtb_top"), f"+run={run}",
                                        "+verilator+error+limit+1000000"], cwd=run,
                                       stdout=log, stderr=subprocess.STDOUT, timeout=WALL_LIMIT)
        except subprocess.TimeoutExpired:
            return "FAIL", f"simulation passed the wall-clock limit of {WALL_LIMIT} s"
    seconds = time.time() - start
    if simulated.returncode != 0:
        with open(os.path.join(run, "sim.log")) as handle:
            tail = handle.read().splitlines()[-15:]
        return "FAIL", f"simulation exited with {simulated.returncode}:\n" + "\n".join(tail)

    # Verilator goes on after $error and exits with 0, so the log decides.
    with open(os.path.join(run, "sim.log")) as handle:
        errors = [line.rstrip() for line in handle if "%Error" in line]
    if errors:
        return "FAIL", f"{len(errors)} simulation errors:\n" + "\n".join(errors[:15])

    checked = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "top", "check.py"), run],
                             capture_output=True, text=True)
    with open(os.path.join(run, "check.log"), "w") as handle:
        handle.write(checked.stdout + checked.stderr)
    status = "PASS" if checked.returncode == 0 else "FAIL"
    return status, f"({seconds:.0f} s simulated)\n" + checked.stdout + checked.stderr


# Each fault is planted into a run that has the data it needs.
PLANTS = (("smoke", "ack"), ("smoke", "record"), ("smoke", "pointer"), ("smoke", "trace"),
          ("smoke", "missing"), ("smoke", "empty"), ("latency_one", "latency"),
          ("latency_one", "write"), ("out_of_order", "drain"), ("out_of_order", "read"),
          ("ack_sum_carry", "header_sum"), ("arbiter_load", "arbiter"), ("ack_displaced", "owed"),
          ("ack_displaced", "displaced"), ("reset_host_drain", "stream"),
          ("control_frames", "control"), ("reset_eng_reinstall", "own_frame"))


def failures(run, plant=None):
    command = [sys.executable, os.path.join(ROOT, "tb", "top", "check.py")]
    if plant:
        command += ["--plant", plant]
    checked = subprocess.run(command + [run], capture_output=True, text=True)
    lines = [line for line in checked.stdout.splitlines() if line.startswith("check: FAIL:")]
    return checked.returncode, lines


def plants(variant, build):
    status = 0
    for scenario, plant in PLANTS:
        run = os.path.join(build, scenario)
        if not os.path.exists(os.path.join(run, "tb.txt")):
            print(f"FAIL plant {plant}: no finished run of {scenario} in {build}")
            status = 1
            continue
        _, base = failures(run)
        code, planted = failures(run, plant)
        new = [line for line in planted if line not in base]
        if code == 0 or not new:
            print(f"FAIL plant {plant} on {scenario} {variant}: the check did not catch it")
            status = 1
        else:
            print(f"PASS plant {plant} on {scenario} {variant}: {new[0][len('check: FAIL: '):]}")
    return status


def known_misses(variant):
    """Scenarios listed in tests/known_misses.txt as failing, with their reasons."""
    listed = {}
    path = os.path.join(ROOT, "tests", "known_misses.txt")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, variants, reason = line.split(None, 2)
            if variants in ("both", variant):
                listed[name] = reason
    return listed


def main(argv):
    if len(argv) == 4 and argv[1] == "--plants":
        return plants(argv[2], os.path.abspath(argv[3]))
    if len(argv) < 4:
        print("usage: python3 tb/top/run.py VARIANT BUILD SCENARIO...", file=sys.stderr)
        return 2
    variant, build, scenarios = argv[1], os.path.abspath(argv[2]), argv[3:]
    if not os.path.exists(os.path.join(build, "Vtb_top")):
        print(f"FAIL: no testbench binary in {build}")
        return 1
    listed = known_misses(variant)
    results = []
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        outcomes = [pool.submit(run_one, variant, build, scenario) for scenario in scenarios]
        for scenario, outcome in zip(scenarios, outcomes):
            status, text = outcome.result()
            name = f"top/{scenario}"
            if name in listed:
                # A listed miss that passes fails the run, so the list stays true.
                status = "KNOWN MISS" if status == "FAIL" else "NOW PASSES, unlist it:"
                text = (text or "") + f"\nlisted: {listed[name]}"
            results.append((scenario, status))
            print(f"{status} top/{scenario} {variant} {text.splitlines()[0] if text else ''}")
            for line in text.splitlines()[1:]:
                print(f"    {line}")
            sys.stdout.flush()
    failed = [name for name, status in results if status not in ("PASS", "N/A", "KNOWN MISS")]
    print(f"top {variant}: {sum(status == 'PASS' for _, status in results)} passed, "
          f"{len(failed)} failed, {sum(status == 'KNOWN MISS' for _, status in results)} listed misses, "
          f"{sum(status == 'N/A' for _, status in results)} not applicable")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

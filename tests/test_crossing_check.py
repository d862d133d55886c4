import copy
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import crossing_check  # noqa: E402

CASE = ROOT / "tests" / "cases" / "crossing" / "routed.json"


def load():
    return json.loads(CASE.read_text())


def run(report, tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return subprocess.run([sys.executable, str(ROOT / "tools" / "crossing_check.py"), str(path)],
                          capture_output=True, text=True)


def test_routed_report_passes(tmp_path):
    result = run(load(), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_path_over_bound_fails(tmp_path):
    report = load()
    for path in report["critical_paths"]:
        if "eng_clk" in path["from"] and "sdram_clk" in path["to"]:
            path["path"].append({"type": "routing", "delay": 8.0})
    result = run(report, tmp_path)
    assert result.returncode == 1
    assert "MISSED" in result.stdout


def test_missing_crossing_fails(tmp_path):
    report = load()
    report["critical_paths"] = [path for path in report["critical_paths"]
                                if "host_clk_l" not in path["to"] or "host_clk" not in path["from"]]
    result = run(report, tmp_path)
    assert result.returncode == 1
    assert "MISSING" in result.stdout


def test_missing_section_fails(tmp_path):
    report = load()
    del report["critical_paths"]
    result = run(report, tmp_path)
    assert result.returncode == 1
    assert "no critical_paths section" in result.stdout


def test_unparsed_clock_fails():
    report = load()
    report["critical_paths"][0] = copy.deepcopy(report["critical_paths"][0])
    report["critical_paths"][0]["from"] = "negedge something odd"
    with pytest.raises(crossing_check.CheckError):
        crossing_check.check(report)


def test_flip_flop_net_over_bound_fails(tmp_path):
    report = load()
    for net in report["detailed_net_timings"]:
        if net["net"].startswith("g_port[4].unit.store.release_gray"):
            for endpoint in net["endpoints"]:
                endpoint["delay"] = [8.1, 8.1]
    result = run(report, tmp_path)
    assert result.returncode == 1
    rows = [line for line in result.stdout.splitlines()
            if line.startswith("| eng_clk | rgmii_rxc[4] |") and "longer" not in line]
    assert any(line.endswith("| MISSED |") for line in rows), rows


def test_missing_net_section_fails(tmp_path):
    report = load()
    del report["detailed_net_timings"]
    result = run(report, tmp_path)
    assert result.returncode == 1
    assert "no detailed_net_timings section" in result.stdout


def test_net_sinks_through_logic_are_counted():
    _, _, direct = crossing_check.check(load())
    assert sum(row[5] for row in direct) == 1


def test_reset_source_uses_three_destination_cycles():
    rows, _, _ = crossing_check.check(load())
    bounds = {(source, sink): bound for source, sink, _, bound, _ in rows if bound}
    assert bounds[("clk25", "eng_clk")] == pytest.approx(3 * 1000 / 90.0009, rel=1e-4)
    assert bounds[("eng_clk", "sdram_clk")] == pytest.approx(8.0)


def test_fixed_bound_takes_off_the_setup(tmp_path):
    report = load()
    setup = crossing_check.largest_setup(report)
    assert setup > 0.1
    for net in report["detailed_net_timings"]:
        if net["net"].startswith("sdram.read_pad[10]"):
            for endpoint in net["endpoints"]:
                endpoint["delay"] = [7.4 - setup / 2, 7.4 - setup / 2]
    result = run(report, tmp_path)
    assert result.returncode == 1
    rows = [line for line in result.stdout.splitlines()
            if line.startswith("| sdram_clk_rd | sdram_clk |") and "read_pad" in line]
    assert rows and rows[0].endswith("| MISSED |"), rows


def test_report_without_setup_fails():
    report = load()
    for path in report["critical_paths"]:
        path["path"] = [step for step in path["path"] if step["type"] != "setup"]
    with pytest.raises(crossing_check.CheckError):
        crossing_check.check(report)

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "tools" / "check_pins.py"
LPF = ROOT / "constr" / "toe.lpf"
CASES = ROOT / "tests" / "cases" / "pins"


def run_check(*args):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, args)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new):
    text = LPF.read_text()
    for before, after in zip(old.split(" | "), new.split(" | ")):
        assert text.count(before) == 1, before
        text = text.replace(before, after)
    path = tmp_path / "edited.lpf"
    path.write_text(text)
    return path


def test_plan_passes():
    code, output = run_check(LPF)
    assert code == 0, output
    assert "185 ports on 207 pins" in output


@pytest.mark.parametrize("case, message", [
    ("bad_rxc_gr_pclk.lpf", "rgmii_rxc[3] on C13 (GR_PCLK1_0, bank 1), needs a PCLKT input of bank 1"),
    ("bad_lvds_b_pin.lpf", "LVDS link_tx_p[4] on C26 (bank 2, PIO B), needs the A pin"),
])
def test_planted_files_fail(case, message):
    code, output = run_check(CASES / case)
    assert code == 1, output
    assert message in output


EDITS = [
    ('"rgmii_rxc[3]" SITE "D13"', '"rgmii_rxc[3]" SITE "E13"', "no dedicated route"),
    ('"clk25" SITE "K4" | "rgmii_rxc[0]" SITE "N6"', '"clk25" SITE "N6" | "rgmii_rxc[0]" SITE "K4"',
     "while a C-pin PCLKT input of bank 7 is free"),
    ('"qspi_sck" SITE "C19"', '"qspi_sck" SITE "AA2"', "kept for configuration"),
    ('"sdram_cke" SITE "AA26"', '"sdram_cke" SITE "U1"', "U1 used more than once"),
    ('"phy_reset_n" SITE "C4"', '"phy_reset_n" SITE "F1"', "F1 used more than once"),
    ('"sdram_dq[3]" IO_TYPE=LVCMOS33', '"sdram_dq[3]" IO_TYPE=LVCMOS25', "IO_TYPE LVCMOS25, plan has LVCMOS33"),
    ('BANK 6 VCCIO 3.3 V;', 'BANK 6 VCCIO 2.5 V;', "bank 6 declared 2.5 V"),
    ('"link_tx_p[0]" SITE "F2"', '"link_tx_p[0]" SITE "C25"', "in bank 2, plan has bank 7"),
    ('"link_tx_p[12]" SITE "N26"', '"link_tx_p[12]" SITE "N24"', "PIO C), needs the A pin"),
    ('"rgmii_rxd[24]" SITE "K24"', '"rgmii_rxd[24]" SITE "L24"', "L24 used more than once"),
    ('"rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST', '"rgmii_txc[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST',
     "DRIVE=8 not allowed"),
    ('FREQUENCY NET "eng_clk" 90 MHZ;', 'FREQUENCY NET "eng_clk" 100 MHZ;', "eng_clk is 100 MHz, plan has 90"),
    ('FREQUENCY NET "host_clk_l" 150 MHZ;\n', '', "no FREQUENCY NET host_clk_l"),
    ('LOCATE COMP "qspi_io[3]" SITE "A22";\n', '', "qspi_io[3]: no LOCATE line"),
    ('IOBUF PORT "clk25" IO_TYPE=LVCMOS25;', 'IOBUF PORT clk25 IO_TYPE=LVCMOS25;', "line not understood"),
    ('BANK 0 VCCIO 2.5 V;', 'BANK 0 VCCIO 2.5 V;\nLOCATE COMP "spare" SITE "A2";', "spare: not a top-level port"),
]


@pytest.mark.parametrize("old, new, message", EDITS, ids=[edit[2] for edit in EDITS])
def test_planted_edits_fail(tmp_path, old, new, message):
    code, output = run_check(edited(tmp_path, old, new))
    assert code == 1, output
    assert message in output


def test_missing_database_fails():
    code, output = run_check(LPF, "--iodb", "/nonexistent/iodb.json")
    assert code == 2
    assert "cannot run" in output


def test_nextpnr_routes_clock_inputs_on_pclk(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5", "yosys-config"):
        assert shutil.which(tool), f"{tool} not on PATH"
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    netlist = tmp_path / "pin_test_top.json"
    routed = tmp_path / "routed.json"
    script = (f"read_slang -v {datdir}/ecp5/cells_bb.v {ROOT}/rtl/common/reset_sync.sv "
              f"{ROOT}/rtl/top/toe_clocks.sv {CASES}/pin_test_top.sv --top pin_test_top; "
              f"synth_ecp5 -nowidelut -top pin_test_top -json {netlist}")
    synth = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                           timeout=600, env={**os.environ, "TMPDIR": "/tmp"})
    assert synth.returncode == 0, synth.stdout + synth.stderr
    route = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                            "--lpf", str(LPF), "--json", str(netlist), "--placer", "static",
                            "--write", str(routed)], capture_output=True, text=True, timeout=900)
    log = route.stdout + route.stderr
    assert route.returncode == 0, log[-4000:]
    assert "Warning" not in log, [line for line in log.splitlines() if "Warning" in line]
    assert "FAIL at" not in log
    code, output = run_check(LPF, "--routed", routed, "--top-json", netlist, "--top", "pin_test_top")
    assert code == 0, output

"""Tests of the four-state start-up simulation."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fourstate_sim.py"


def run_script(rtl, work):
    return subprocess.run([sys.executable, str(SCRIPT), "--rtl", str(rtl), "--work", str(work)],
                          capture_output=True, text=True, timeout=900)


def test_design_passes(tmp_path):
    print("test: the design's RTL has no unknown control output after reset")
    result = run_script(ROOT / "rtl", tmp_path / "work")
    print(result.stdout)
    assert result.returncode == 0
    assert "fourstate: PASS" in result.stdout


def test_uncleared_outputs_fail(tmp_path):
    print("test: an RTL copy whose outputs are never cleared must fail")
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    result_file = rtl / "itp_result.sv"
    text = result_file.read_text()
    damaged = text.replace("if (reset || !l5_valid) begin", "if (1'b0) begin", 1)
    assert damaged != text, "the damage found nothing to change"
    result_file.write_text(damaged)
    result = run_script(rtl, tmp_path / "work")
    print(result.stdout)
    assert result.returncode != 0
    assert "fourstate: FAIL" in result.stdout

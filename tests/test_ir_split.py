import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import ir_ladder  # noqa: E402


def split(folder):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow" / "checks" / "ir_split.py"),
         "--settings", str(folder / "VDD.tcl"), "--deck", str(folder / "VDD.sp"),
         "--voltages", str(folder / "VDD.voltage.csv"), "--report", str(folder / "VDD.split.txt")],
        capture_output=True, text=True)


def test_ladder_splits_one_millivolt_per_step(tmp_path):
    ir_ladder.write(tmp_path)
    result = split(tmp_path)
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "VDD.split.txt").read_text()
    assert "worst drop 13.00 mV" in report
    for step in ("M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"):
        assert any(line.split()[:2] == [step, "1.00"] for line in report.splitlines()), step


@pytest.mark.parametrize("case", ["no_powers", "bad_resistor", "no_voltages", "lost_cell", "no_feed"])
def test_broken_input_fails(tmp_path, case):
    assert case in ir_ladder.write_broken(tmp_path)
    result = split(tmp_path / case)
    assert result.returncode != 0
    assert "ERROR" in result.stderr
    assert not (tmp_path / case / "VDD.split.txt").exists()


def test_power_of_missing_instance_fails_unless_partial(tmp_path):
    ir_ladder.write(tmp_path)
    settings = tmp_path / "VDD.tcl"
    settings.write_text(settings.read_text().replace('[list ', '[list "clkbuf_1" "0.0007" '))
    assert split(tmp_path).returncode != 0
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "checks" / "ir_split.py"), "--partial",
         "--settings", str(settings), "--deck", str(tmp_path / "VDD.sp"),
         "--voltages", str(tmp_path / "VDD.voltage.csv"), "--report", str(tmp_path / "VDD.split.txt")],
        capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "1 instances with a power are not in this database, 0.70 mW" in result.stdout

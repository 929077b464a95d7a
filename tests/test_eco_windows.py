"""Windows of an ECO on a 30 x 20 um die: a new cell in window (1,0) and one
routed net that runs east to (2,0) and north to (2,1)."""

import subprocess
import sys
from pathlib import Path

import klayout.db as klayout_db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_windows.py"
CASES = ROOT / "tests" / "cases" / "eco_windows"


def die(path):
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("die")
    cell.shapes(layout.layer(1, 0)).insert(klayout_db.DBox(0, 0, 30, 20))
    layout.write(str(path))
    return path


def run(tmp_path, cells, nets):
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(die(tmp_path / "die.gds")), "--top", "die",
                             "--def", str(CASES / "layout.def"), "--cells", str(cells), "--nets", str(nets)],
                            capture_output=True, text=True, timeout=60, cwd=ROOT / "scripts")
    assert "Traceback" not in result.stderr, result.stderr
    return result


def test_cell_and_wire_windows(tmp_path):
    result = run(tmp_path, CASES / "cells.txt", CASES / "nets.txt")
    assert result.returncode == 0
    assert result.stdout.split("\n")[:-1] == ["1 0 cell+wire", "2 0 wire", "2 1 wire"]


def test_missing_net_fails(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("eco_n1\neco_absent\n")
    result = run(tmp_path, CASES / "cells.txt", nets)
    assert result.returncode != 0
    assert "eco_absent" in result.stderr

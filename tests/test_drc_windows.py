"""Placing sign-off DRC cuts on the window grid: cuts written here on a 30 x
20 um die (three columns, two lines of 10 um). A cut with a dense via row
in its margin and a cluster far off is still placed in its own window; two cuts of one window, a cut spread over the die and a run without
cuts fail."""

import subprocess
import sys
from pathlib import Path

import klayout.db as klayout_db
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "drc_windows.py"


def write_gds(path, boxes):
    """A top cell 'die' holding squares of 0.1 um at the given centres (um),
    and a 30 x 20 um outline on its own layer."""
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("die")
    shapes = cell.shapes(layout.layer(1, 0))
    for x, y in boxes:
        shapes.insert(klayout_db.DBox(x - 0.05, y - 0.05, x + 0.05, y + 0.05))
    cell.shapes(layout.layer(2, 0)).insert(klayout_db.DBox(0, 0, 30, 20))
    layout.write(str(path))


def spread(x0, x1, y0, y1, count=200):
    """Shapes evenly over a rectangle"""
    side = int(count ** 0.5)
    return [(x0 + (x1 - x0) * (i + 0.5) / side, y0 + (y1 - y0) * (j + 0.5) / side)
            for i in range(side) for j in range(side)]


def cut_of(column, line, margin=0.6):
    x0, y0 = 10.0 * column, 10.0 * line
    return spread(max(x0 - margin, 0), x0 + 10 + margin, max(y0 - margin, 0), y0 + 10 + margin)


@pytest.fixture
def die(tmp_path):
    path = tmp_path / "die.gds"
    write_gds(path, [])
    return path


def make_run(folder, cuts):
    (folder / "drc").mkdir(parents=True)
    for index, boxes in enumerate(cuts):
        write_gds(folder / "drc" / f"window{index}.gds", boxes)
    return folder


def run(die, *runs):
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(die), "--top", "die", *runs],
                            capture_output=True, text=True, timeout=120)
    assert "Traceback" not in result.stderr, result.stderr
    return result.returncode, result.stdout.splitlines()


def test_cuts_are_placed_and_counted(tmp_path, die):
    # Window (2, 0) with a dense via row in its left margin, which makes the
    # window beside it the densest, and a cluster 18 um away, which moves
    # the middle of the shapes into that window too.
    via_row = [(19.7, 0.5 + 0.01 * i) for i in range(900)]
    stray = [(1.0, 5.0)] * 60
    first = make_run(tmp_path / "a", [cut_of(0, 0), cut_of(2, 0) + via_row + stray])
    second = make_run(tmp_path / "b", [cut_of(1, 0), cut_of(2, 1)])
    code, lines = run(die, f"0={first}", f"7={second}")
    assert code == 0, lines
    assert lines[0] == "seed 0: 2 windows, 2 not checked before, 2 of 6 so far"
    assert lines[1] == "seed 7: 2 windows, 2 not checked before, 4 of 6 so far"
    assert lines[-1] == "drc windows: 4 of 6 checked"


def test_two_cuts_of_one_window_fail(tmp_path, die):
    folder = make_run(tmp_path / "a", [cut_of(1, 1), cut_of(1, 1)])
    code, lines = run(die, f"0={folder}")
    assert code == 1, lines
    assert "which another cut of the run holds" in lines[-1]


def test_a_cut_spread_over_the_die_fails(tmp_path, die):
    folder = make_run(tmp_path / "a", [spread(0, 30, 0, 20)])
    code, lines = run(die, f"0={folder}")
    assert code == 1, lines
    assert "can't be placed" in lines[-1]


def test_a_run_without_cuts_fails(tmp_path, die):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    code, lines = run(die, f"0={tmp_path / 'a'}")
    assert code == 1, lines
    assert lines[-1].startswith("drc_windows: no windows in")


def test_targets_all_checked_pass(die, tmp_path):
    folder = make_run(tmp_path / "run", [cut_of(0, 0), cut_of(2, 1)])
    targets = tmp_path / "targets.txt"
    targets.write_text("0 0\n2 1\n")
    listed = tmp_path / "list.txt"
    code, lines = run(die, "--targets", str(targets), "--list", str(listed), f"7={folder}")
    assert code == 0, lines
    assert "targets: 2 of 2 checked" in lines
    assert listed.read_text().split("\n")[:2] == ["7 0 0", "7 2 1"]


def test_target_left_unchecked_fails(die, tmp_path):
    folder = make_run(tmp_path / "run", [cut_of(0, 0)])
    targets = tmp_path / "targets.txt"
    targets.write_text("0 0\n1 1\n")
    code, lines = run(die, "--targets", str(targets), f"7={folder}")
    assert code == 1
    assert "targets not checked: (1,1)" in lines


def test_empty_targets_fail(die, tmp_path):
    folder = make_run(tmp_path / "run", [cut_of(0, 0)])
    targets = tmp_path / "targets.txt"
    targets.write_text("\n")
    code, _ = run(die, "--targets", str(targets), f"7={folder}")
    assert code == 1

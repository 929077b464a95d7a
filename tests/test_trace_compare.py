"""The cross-release trace comparison passes equal traces and fails on a
trace with one changed cycle, an unfinished trace and a missing run."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "trace_compare.py"
CASE = ROOT / "tests" / "cases" / "trace" / "same_location.log"


def compare(reference, candidate):
    return subprocess.run([sys.executable, str(SCRIPT), str(reference), str(candidate)], capture_output=True,
                          text=True)


def test_equal_traces_agree(tmp_path):
    copy = tmp_path / "same_location.log"
    copy.write_text(CASE.read_text())
    result = compare(CASE, copy)
    assert result.returncode == 0, result.stdout
    assert "1 of 1 runs agree" in result.stdout


def test_one_changed_cycle_fails(tmp_path):
    lines = CASE.read_text().splitlines()
    # cycle 12 of the port trace with one more kill valid bit
    index = next(number for number, line in enumerate(lines) if line.startswith("PORT 12 "))
    assert "kill=0," in lines[index]
    lines[index] = lines[index].replace("kill=0,", "kill=1,", 1)
    changed = tmp_path / "same_location.log"
    changed.write_text("\n".join(lines) + "\n")

    result = compare(CASE, changed)
    assert result.returncode == 1
    assert "DIFFER" in result.stdout
    assert "first difference at cycle 12" in result.stdout
    assert "kill=0," in result.stdout and "kill=1," in result.stdout


def test_unfinished_trace_fails(tmp_path):
    cut = tmp_path / "same_location.log"
    cut.write_text("".join(line for line in CASE.read_text().splitlines(keepends=True)
                           if not line.startswith("PORT END")))
    result = compare(cut, cut)
    assert result.returncode == 1
    assert "no finished port trace" in result.stdout


def test_missing_run_fails(tmp_path):
    reference = tmp_path / "reference"
    candidate = tmp_path / "candidate"
    reference.mkdir()
    candidate.mkdir()
    (reference / "run1.log").write_text(CASE.read_text())
    (candidate / "run1.log").write_text(CASE.read_text())
    (reference / "run2.log").write_text(CASE.read_text())
    result = compare(reference, candidate)
    assert result.returncode == 1
    assert "SAME run1.log" in result.stdout
    assert "DIFFER run2.log: missing" in result.stdout

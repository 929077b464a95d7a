import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "macro_clock_table.py"
CASES = ROOT / "tests" / "cases" / "macro_clocks"
REFERENCE = CASES / "release_1.0.csv"
NEW = CASES / "release_1.2.csv"


def run(reference, new, tolerance="10", extra=()):
    return subprocess.run([sys.executable, str(SCRIPT), "--tolerance", tolerance, "--reference", str(reference),
                           "--new", str(new), *extra], capture_output=True, text=True)


def changed(tmp_path, old, new):
    text = NEW.read_text()
    assert old in text
    path = tmp_path / "changed.csv"
    path.write_text(text.replace(old, new, 1))
    return path


def test_pins_within_tolerance_pass():
    result = run(REFERENCE, NEW)
    assert result.returncode == 0, result.stdout
    assert "claim_loop_setup at the slow corner: +120.0 ps in release 1.0, +118.0 ps now" in result.stdout


def test_late_pin_fails(tmp_path):
    result = run(REFERENCE, changed(tmp_path, "u_macro/rclk,283.0,323.0,303.0", "u_macro/rclk,291.0,331.0,311.0"))
    assert result.returncode == 1
    assert "u_bank.u_macro/rclk at the slow corner arrives +11.0 ps from release 1.0" in result.stdout


def test_early_pin_fails():
    result = run(REFERENCE, NEW, tolerance="3")
    assert result.returncode == 1
    assert "u_bank.u_macro/wclk at the slow corner arrives -4.0 ps from release 1.0" in result.stdout


def test_slower_transition_fails(tmp_path):
    result = run(REFERENCE, changed(tmp_path, "158.0,26.0", "158.0,31.0"))
    assert result.returncode == 1
    assert "u_bank.u_macro/wclk at the fast corner has a transition of 31.0 ps against 30.0 ps" in result.stdout


def test_missing_pin_fails(tmp_path):
    text = NEW.read_text()
    path = tmp_path / "missing.csv"
    path.write_text("".join(line for line in text.splitlines(keepends=True) if "fast,clock,u_bank.u_macro/wclk" not in line))
    result = run(REFERENCE, path)
    assert result.returncode == 1
    assert "is in one release only" in result.stdout


LATE_RCLK = ("u_macro/rclk,283.0,323.0,303.0", "u_macro/rclk,291.0,331.0,311.0")


def test_listed_miss_passes(tmp_path):
    result = run(REFERENCE, changed(tmp_path, *LATE_RCLK), extra=["--listed-miss", "u_bank.u_macro/rclk", "slow", "11.5"])
    assert result.returncode == 0, result.stdout
    assert "arrives +11.0 ps from release 1.0, a listed miss (up to +11.5 ps)" in result.stdout
    assert "PASS, 3 of 4 pins and corners within 10 ps, 1 listed misses" in result.stdout


def test_listed_miss_beyond_its_figure_fails(tmp_path):
    result = run(REFERENCE, changed(tmp_path, *LATE_RCLK), extra=["--listed-miss", "u_bank.u_macro/rclk", "slow", "10.5"])
    assert result.returncode == 1
    assert "beyond its listed miss of +10.5 ps" in result.stdout


def test_listed_miss_on_the_other_side_fails(tmp_path):
    result = run(REFERENCE, changed(tmp_path, *LATE_RCLK), extra=["--listed-miss", "u_bank.u_macro/rclk", "slow", "-11.5"])
    assert result.returncode == 1
    assert "beyond its listed miss of -11.5 ps" in result.stdout


def test_listed_pin_within_tolerance_fails():
    result = run(REFERENCE, NEW, extra=["--listed-miss", "u_bank.u_macro/rclk", "slow", "11.5"])
    assert result.returncode == 1
    assert "is listed as a miss: take it off the list" in result.stdout


def test_listed_miss_of_unknown_pin_fails():
    result = run(REFERENCE, NEW, extra=["--listed-miss", "u_bank.u_other/rclk", "slow", "11.5"])
    assert result.returncode == 1
    assert "is no pin of the new slice" in result.stdout

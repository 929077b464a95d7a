import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "same_abstract.py"
CASE = ROOT / "tests" / "cases" / "abstract" / "block.lef"


def run(first, second):
    return subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True)


def test_same_file_passes():
    assert run(CASE, CASE).returncode == 0


def test_pins_in_another_order_pass(tmp_path):
    text = CASE.read_text()
    pin_a = text[text.index("  PIN a"):text.index("  PIN b")]
    pin_b = text[text.index("  PIN b"):text.index("  OBS")]
    swapped = tmp_path / "swapped.lef"
    swapped.write_text(text.replace(pin_a + pin_b, pin_b + pin_a))
    assert run(CASE, swapped).returncode == 0


def test_moved_pin_fails(tmp_path):
    moved = tmp_path / "moved.lef"
    moved.write_text(CASE.read_text().replace("RECT  0 2 0.1 2.2", "RECT  0 3 0.1 3.2"))
    result = run(CASE, moved)
    assert result.returncode == 1
    assert "pin b differs" in result.stdout


def test_missing_pin_fails(tmp_path):
    text = CASE.read_text()
    missing = tmp_path / "missing.lef"
    missing.write_text(text[:text.index("  PIN b")] + text[text.index("  OBS"):])
    result = run(CASE, missing)
    assert result.returncode == 1
    assert "pin b is in one abstract only" in result.stdout


def test_other_obstruction_fails(tmp_path):
    other = tmp_path / "other.lef"
    other.write_text(CASE.read_text().replace("RECT  0.2 0.2 9.8 9.8", "RECT  0.2 0.2 9.0 9.8"))
    assert run(CASE, other).returncode == 1

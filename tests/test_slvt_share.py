"""The SLVT share check on a small hand-written DEF: 28% passes, one cell
more fails, and a missing or cut layout fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "slvt_share.py"
CASE = ROOT / "tests" / "cases" / "slvt" / "within.def"


def run(*levels):
    result = subprocess.run([sys.executable, str(SCRIPT), "--limit", "28", *levels],
                            capture_output=True, text=True, timeout=60)
    assert "Traceback" not in result.stderr, result.stderr
    return result.returncode, result.stdout.splitlines()


def test_share_at_the_limit_passes():
    code, lines = run(f"case={CASE}")
    assert code == 0, lines
    assert lines[0].startswith("PASS case: 7 of 25 cells SLVT (28.0%")
    assert lines[-1] == "1 passed, 0 failed"


def test_one_cell_over_the_limit_fails(tmp_path):
    text = CASE.read_text().replace("regular_0 BUFx2_ASAP7_75t_R", "regular_0 BUFx2_ASAP7_75t_SL", 1)
    path = tmp_path / "over.def"
    path.write_text(text)
    code, lines = run(f"case={path}")
    assert code == 1, lines
    assert lines[0].startswith("FAIL case: 8 of 25 cells SLVT (32.0%")


def test_missing_layout_fails(tmp_path):
    code, lines = run(f"case={CASE}", f"other={tmp_path / 'none.def'}")
    assert code == 1, lines
    assert lines[1].startswith("FAIL other: no final layout")
    assert lines[-1] == "1 passed, 1 failed"


def test_cut_layout_fails(tmp_path):
    path = tmp_path / "cut.def"
    path.write_text(CASE.read_text().split("END COMPONENTS")[0])
    code, lines = run(f"case={path}")
    assert code == 1, lines
    assert "no complete COMPONENTS section" in lines[0]

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_arcs.py"
CASE = ROOT / "tests" / "cases" / "arcs" / "block.lib"


def run(reference, new):
    return subprocess.run([sys.executable, str(SCRIPT), "--tolerance", "5", "--corner", "slow", str(reference),
                           str(new)], capture_output=True, text=True)


def changed(tmp_path, old, new):
    text = CASE.read_text()
    assert old in text
    path = tmp_path / "changed.lib"
    path.write_text(text.replace(old, new, 1))
    return path


def test_same_model_passes():
    result = run(CASE, CASE)
    assert result.returncode == 0, result.stdout
    assert "8 tables compared" in result.stdout


def test_small_changes_pass(tmp_path):
    result = run(CASE, changed(tmp_path, 'values("20,22",', 'values("24,22",'))
    assert result.returncode == 0, result.stdout


def test_later_setup_fails(tmp_path):
    result = run(CASE, changed(tmp_path, 'values("20,22",', 'values("26,22",'))
    assert result.returncode == 1
    assert "setup  data_in from clk (rise_constraint) is worse by 6.0 ps" in result.stdout


def test_earlier_early_clock_to_output_fails(tmp_path):
    result = run(CASE, changed(tmp_path, 'values("300,340",', 'values("294,340",'))
    assert result.returncode == 1
    assert "clock to output early data_out from clk (cell_rise) is worse by 6.0 ps" in result.stdout


def test_later_late_clock_to_output_fails(tmp_path):
    result = run(CASE, changed(tmp_path, 'values("320,360",', 'values("320,366",'))
    assert result.returncode == 1
    assert "clock to output late data_out from clk (cell_rise) is worse by 6.0 ps" in result.stdout


def test_earlier_late_clock_to_output_passes(tmp_path):
    result = run(CASE, changed(tmp_path, 'values("320,360",', 'values("300,360",'))
    assert result.returncode == 0, result.stdout


# The same delays over a narrower range of input transition are 10 ps per
# 15 ps of transition, so at the reference's 40 ps the late arc is 13.3 ps later.
def test_other_axes_are_interpolated(tmp_path):
    path = changed(tmp_path, 'index_1("5,40");\n    index_2("1,20");', 'index_1("5,20");\n    index_2("1,20");')
    result = run(CASE, path)
    assert result.returncode == 1
    assert "clock to output late data_out from clk (cell_rise) is worse by 13.3 ps" in result.stdout


def test_missing_arc_fails(tmp_path):
    text = CASE.read_text()
    start = text.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : hold_rising;")
    end = text.index("    pin(\"data_out\")")
    path = tmp_path / "missing.lib"
    path.write_text(text[:start] + "    }\n" + text[end:])
    result = run(CASE, path)
    assert result.returncode == 1
    assert "is in one model only" in result.stdout

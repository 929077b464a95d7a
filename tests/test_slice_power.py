"""The slice power check on small sign-off reports: a slice run with its
power, and a top run that counted each slice with it, pass; a slice run
without power, a top run that counted another figure, and one whose level
check read another slice run, fail."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "slice_power.py"


def reports(tmp_path, slice_power=14.6123, counted="14.61", read=None):
    block = tmp_path / "signoff" / "fpk_slice_lp" / "report.json"
    block.parent.mkdir(parents=True)
    block.write_text(json.dumps({"figures": {"power_mw": slice_power} if slice_power is not None else {}}))
    top = tmp_path / "signoff" / "fpk_top_lp" / "report.json"
    top.parent.mkdir(parents=True)
    top.write_text(json.dumps({"checks": {
        "power": {"notes": ["activity comes from a run without cell delays, so glitch power is left out",
                            f"each fpk_slice counts with the {counted} mW of its own run"]},
        "levels": {"items": [{"name": "fpk_slice", "status": "pass", "text": f"{read or block} says PASS"}]},
    }}))
    return block, top


def run(*words):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True, timeout=60)
    assert "Traceback" not in result.stderr, result.stderr
    return result.returncode, result.stdout + result.stderr


def test_slice_run_with_its_power_is_ready(tmp_path):
    block, _ = reports(tmp_path)
    code, text = run("ready", block)
    assert code == 0, text
    assert "gives 14.61 mW" in text


def test_slice_run_without_power_fails(tmp_path):
    block, _ = reports(tmp_path, slice_power=None)
    code, text = run("ready", block)
    assert code == 1, text
    assert "no power above 0 mW" in text


def test_top_counted_the_slice_run(tmp_path):
    block, top = reports(tmp_path)
    code, text = run("used", block, top)
    assert code == 0, text
    assert "counted each fpk_slice with 14.61 mW" in text


def test_top_counted_another_power_fails(tmp_path):
    block, top = reports(tmp_path, counted="31.72")
    code, text = run("used", block, top)
    assert code == 1, text
    assert "with 31.72 mW" in text


def test_top_read_another_slice_run_fails(tmp_path):
    block, top = reports(tmp_path, read="build/signoff/fpk_slice/report.json")
    code, text = run("used", block, top)
    assert code == 1, text
    assert "read 'build/signoff/fpk_slice/report.json'" in text

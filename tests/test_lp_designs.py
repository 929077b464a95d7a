"""The release 1.2 design files follow their sources, and the check fails
on one that does not."""

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "lp_designs.py"


def check(designs):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", "--designs", str(designs)], capture_output=True,
                          text=True)


def test_committed_design_files_follow(tmp_path):
    shutil.copytree(ROOT / "designs", tmp_path / "designs")
    result = check(tmp_path / "designs")
    assert result.returncode == 0, result.stdout


def test_a_slice_file_left_in_rtl_fails(tmp_path):
    designs = tmp_path / "designs"
    shutil.copytree(ROOT / "designs", designs)
    design = json.loads((designs / "fpk_slice_lp.json").read_text())
    design["files"] = [name.replace("build/fpk_slice_lp/src/rtl/fpk_owner_ram.sv", "rtl/fpk_owner_ram.sv")
                       for name in design["files"]]
    (designs / "fpk_slice_lp.json").write_text(json.dumps(design, indent=2) + "\n")
    result = check(designs)
    assert result.returncode == 1
    assert "fpk_slice_lp.json" in result.stdout

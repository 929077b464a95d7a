"""Builds the top-level testbench for the tests that run it."""

import json
import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH_DIR = ROOT / "build" / "tb" / "obj"
BENCH = BENCH_DIR / "Vfpk_tb"

# The project's own simulations add these models: the kit's clock gate and
# the owner-tag macro.
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/macros/fakeregfile_64x64.v"]


def bench_sources():
    design = json.loads((ROOT / "designs" / "fpk_top.json").read_text())
    return design["files"] + MODELS + design["bench"]["files"]


@pytest.fixture(scope="session")
def bench_binary():
    """The bench as the sign-off builds it, rebuilt when a source is newer."""
    override = os.environ.get("FPK_BENCH")
    if override:
        return pathlib.Path(override)
    sources = [ROOT / name for name in bench_sources()]
    missing = [str(path) for path in sources if not path.exists()]
    assert not missing, f"bench sources missing: {missing}"
    if not BENCH.exists() or BENCH.stat().st_mtime < max(path.stat().st_mtime for path in sources):
        # The simulator makes its build folder but not the folders above it
        BENCH_DIR.mkdir(parents=True, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "fpk_tb", "--Mdir", str(BENCH_DIR), "-o", "Vfpk_tb"]
        command += [str(path) for path in sources]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return BENCH

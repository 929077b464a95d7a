"""The judge of release 1.2's gate mutants accepts the expected outcomes and
fails a gate held shut that the bench misses and a gate held open that no
assertion sees."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "lp_mutants.py"
TRACE = (ROOT / "tests" / "cases" / "trace" / "same_location.log").read_text()
FAILED_ASSERTION = "owner_ram_read_clock_only_when_enabled failed\n"


def lay_out(tmp_path, mutants):
    """Two runs of release 1.1 and of each mutant, from the trace case."""
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"bench": {"plusargs": ["+test=same_location", "+test=random +seed=1"]}}))
    reference = tmp_path / "reference"
    reference.mkdir()
    for run in ("run1", "run2"):
        (reference / f"{run}.log").write_text(TRACE)
    for name, logs in mutants.items():
        folder = tmp_path / "mutants" / name
        folder.mkdir(parents=True)
        for run, (text, status) in logs.items():
            (folder / f"{run}.log").write_text(text)
            (folder / f"{run}.log.status").write_text(f"{status}\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "mutants"), "--reference", str(reference),
                           "--design", str(design), "--names", *mutants], capture_output=True, text=True)


def bench_failed(text):
    return text.replace("BENCH PASS\n", "BENCH FAIL cycle 15: kill-out: unexpected kill\nBENCH FAIL: 1 errors\n")


def test_expected_outcomes_pass(tmp_path):
    result = lay_out(tmp_path, {
        "read_gate_shut": {"run1": (bench_failed(TRACE), 0), "run2": (TRACE, 0)},
        "read_gate_open": {"run1": (FAILED_ASSERTION + TRACE, 1), "run2": (TRACE, 0)},
    })
    assert result.returncode == 0, result.stdout
    assert "MUTANT read_gate_shut: caught by the bench (bench failed 1 of 2 runs" in result.stdout
    assert "MUTANT read_gate_open: changes no output; caught by the gated clock assertions only" in result.stdout


def test_shut_gate_missed_by_the_bench_fails(tmp_path):
    result = lay_out(tmp_path, {"write_gate_shut": {"run1": (TRACE, 0), "run2": (TRACE, 0)}})
    assert result.returncode == 1
    assert "MUTANT write_gate_shut: not caught by the bench" in result.stdout


def test_open_gate_without_an_assertion_fails(tmp_path):
    result = lay_out(tmp_path, {"write_gate_open": {"run1": (TRACE, 0), "run2": (TRACE, 0)}})
    assert result.returncode == 1
    assert "no assertion fails" in result.stdout


def test_missing_run_fails(tmp_path):
    result = lay_out(tmp_path, {"read_gate_open": {"run1": (FAILED_ASSERTION + TRACE, 1)}})
    assert result.returncode == 1
    assert "runs missing: run2" in result.stdout

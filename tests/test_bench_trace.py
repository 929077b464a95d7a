"""Replays a run of the top-level testbench through the Python model, which
was written apart from the bench's own scoreboard."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from fpk_model import check_trace  # noqa: E402


def run_bench(binary, *plusargs):
    result = subprocess.run([str(binary), *plusargs, "+trace", "+period_ns=1.176"], cwd=ROOT, capture_output=True,
                            text=True, timeout=120)
    lines = result.stdout.splitlines()
    return result, lines


def test_random_run_matches_model(bench_binary):
    result, lines = run_bench(bench_binary, "+test=random", "+seed=2")
    assert "BENCH PASS" in lines, "\n".join(line for line in lines if not line.startswith("TRACE"))[-3000:]
    checker = check_trace(lines)
    assert checker.errors == [], checker.errors[:10]
    assert checker.counts["quads"] > 1000
    assert checker.counts["kills"] > 100
    assert checker.counts["verdicts"] > 1000


def test_kill_vs_verdict_run_matches_model(bench_binary):
    result, lines = run_bench(bench_binary, "+test=kill_vs_verdict")
    assert "BENCH PASS" in lines, "\n".join(line for line in lines if not line.startswith("TRACE"))[-3000:]
    checker = check_trace(lines)
    assert checker.errors == [], checker.errors[:10]


def test_replay_catches_a_changed_kill(bench_binary):
    _, lines = run_bench(bench_binary, "+test=same_location")
    kills = [index for index, line in enumerate(lines) if line.startswith("TRACE") and line.split()[2] == "K"]
    assert kills
    words = lines[kills[len(kills) // 2]].split()
    words[4] = f"{int(words[4], 16) ^ 0x0800:04x}"
    lines[kills[len(kills) // 2]] = " ".join(words)
    assert check_trace(lines).errors

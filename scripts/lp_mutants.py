#!/usr/bin/env python3
"""Judges the runs of release 1.2's gate mutants.

Each mutant folder holds the bench's runs (runN.log, with the simulator's
exit status in runN.log.status) on the patched sources with one clock gate
held shut or held open. A run fails the bench when it does not end with
BENCH PASS. A gated clock assertion fails when the log names one of
fpk_owner_ram's assertions. The port traces are compared with release
1.1's runs of the same number.

A gate held shut must fail the bench. A gate held open must pass every run
with the port traces of release 1.1, and be seen by the assertions alone.
Any other outcome, or a missing run, fails.
"""

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from trace_compare import compare  # noqa: E402

ASSERTIONS = ("owner_ram_read_clock_only_when_enabled", "owner_ram_write_clock_only_when_enabled",
              "owner_ram_every_read_clocked", "owner_ram_every_write_clocked")


def run_outcome(log, reference):
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    fired = sorted({name for name in ASSERTIONS if name in text})
    status = log.with_name(log.name + ".status")
    exit_status = int(status.read_text().strip() or "-1") if status.exists() else None
    difference = compare(reference, log) if reference.exists() else f"no reference run {reference}"
    return {"bench_pass": bench_pass, "assertions": fired, "status": exit_status, "difference": difference}


def judge(name, outcomes):
    """The mutant's verdict and whether it is the expected one."""
    bench_failed = [run for run, outcome in outcomes.items() if not outcome["bench_pass"]]
    fired = [run for run, outcome in outcomes.items() if outcome["assertions"]]
    differ = [run for run, outcome in outcomes.items() if outcome["difference"]]
    if name.endswith("_shut"):
        return bench_failed != [], "caught by the bench" if bench_failed else "not caught by the bench"
    if name.endswith("_open"):
        if bench_failed or differ:
            return False, "changed an output"
        if not fired:
            return False, "changes no output and no assertion fails"
        return True, "changes no output; caught by the gated clock assertions only"
    return False, "no expected outcome for this name (it must end in _shut or _open)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutants", type=pathlib.Path, help="folder with a folder of run logs for each mutant")
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="release 1.1's run logs")
    parser.add_argument("--design", type=pathlib.Path, required=True, help="design file that lists the runs")
    parser.add_argument("--names", nargs="+", required=True, help="the mutants that must be there")
    args = parser.parse_args()

    plusargs = json.loads(args.design.read_text())["bench"]["plusargs"]
    runs = [f"run{index}" for index in range(1, len(plusargs) + 1)]

    wrong = 0
    for name in args.names:
        folder = args.mutants / name
        missing = [run for run in runs if not (folder / f"{run}.log").exists()]
        if missing:
            print(f"MUTANT {name}: runs missing: {' '.join(missing)}")
            wrong += 1
            continue
        outcomes = {run: run_outcome(folder / f"{run}.log", args.reference / f"{run}.log") for run in runs}
        for run, arguments in zip(runs, plusargs):
            outcome = outcomes[run]
            print(f"  {name} {run} ({arguments}): bench {'pass' if outcome['bench_pass'] else 'FAIL'}, "
                  f"traces {'differ' if outcome['difference'] else 'equal'}, "
                  f"assertions {', '.join(outcome['assertions']) or 'none'}")
        expected, verdict = judge(name, outcomes)
        caught = sum(not outcome["bench_pass"] for outcome in outcomes.values())
        fired = sum(bool(outcome["assertions"]) for outcome in outcomes.values())
        print(f"MUTANT {name}: {verdict} (bench failed {caught} of {len(runs)} runs, "
              f"assertions failed in {fired})")
        wrong += not expected
    print(f"lp_mutants: {len(args.names) - wrong} of {len(args.names)} mutants as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())

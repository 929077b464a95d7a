#!/usr/bin/env python3
"""Compares the port traces of two releases' bench runs, cycle for cycle.

Each log holds the lines that the bound port trace prints (PORT, one for
every cycle in which a port changed, and PORT END with the cycle count) and
the bench's own transfer lines (TRACE). Two runs agree when these lines are
the same, in the same order. A log without a finished port trace fails,
because it cannot show that the ports agree.
"""

import argparse
import itertools
import pathlib
import sys

KINDS = ("PORT ", "TRACE ")


def trace_lines(path):
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith(KINDS):
                yield line.rstrip("\n")


def cycle_of(line):
    words = line.split()
    return words[1] if len(words) > 1 else "?"


def changed_fields(reference, candidate):
    pairs = itertools.zip_longest(reference.split()[2:], candidate.split()[2:], fillvalue="")
    return [f"{ref} / {cand}" for ref, cand in pairs if ref != cand]


def compare(reference, candidate):
    """The first difference of two logs, or None where they agree."""
    ended = {reference: False, candidate: False}
    lines = 0
    for ref_line, cand_line in itertools.zip_longest(trace_lines(reference), trace_lines(candidate)):
        lines += 1
        for path, line in ((reference, ref_line), (candidate, cand_line)):
            if line is not None and line.startswith("PORT END"):
                ended[path] = True
        if ref_line == cand_line:
            continue
        if ref_line is None:
            return f"{candidate} goes on after {reference} ends, at line {lines}: {cand_line}"
        if cand_line is None:
            return f"{candidate} ends at line {lines}, where {reference} has: {ref_line}"
        return (f"first difference at cycle {cycle_of(ref_line)} (trace line {lines})\n"
                f"  {reference}: {ref_line}\n  {candidate}: {cand_line}\n"
                f"  fields: {'; '.join(changed_fields(ref_line, cand_line)) or 'the line kind'}")
    for path, done in ended.items():
        if not done:
            return f"{path} holds no finished port trace (no PORT END line)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=pathlib.Path, help="log or folder of logs of the reference release")
    parser.add_argument("candidate", type=pathlib.Path, help="log or folder of logs of the release under test")
    args = parser.parse_args()

    if args.reference.is_dir() or args.candidate.is_dir():
        names = sorted({path.name for folder in (args.reference, args.candidate) for path in folder.glob("*.log")})
        pairs = [(args.reference / name, args.candidate / name) for name in names]
    else:
        pairs = [(args.reference, args.candidate)]
    if not pairs:
        print("trace_compare: no logs to compare")
        return 1

    failed = 0
    for reference, candidate in pairs:
        missing = [str(path) for path in (reference, candidate) if not path.exists()]
        difference = f"missing {' and '.join(missing)}" if missing else compare(reference, candidate)
        if difference:
            failed += 1
            print(f"DIFFER {reference.name}: {difference}")
        else:
            print(f"SAME {reference.name}")
    print(f"trace_compare: {len(pairs) - failed} of {len(pairs)} runs agree")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

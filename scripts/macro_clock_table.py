#!/usr/bin/env python3
"""Compares the clock at each register-file clock pin of the new slice with
release 1.0's, from the tables that macro_clocks.tcl writes, and fails when
a pin arrives further off than the tolerance or with a slower transition.

A pin and corner may be given as a listed miss, with the largest shift that
the list allows it (--listed-miss PIN CORNER SHIFT_PS). It then passes as a
listed miss while its shift lies outside the tolerance but within that
figure (to 0.1 ps), on the same side. It fails when it moves further, and also when it
comes back within the tolerance, so that the list is kept to what misses."""

import argparse
import csv
import sys


def read(paths):
    clocks = {}
    paths_found = {}
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(line for line in table if not line.startswith("#")):
                corner = row["corner"]
                if row["kind"] == "clock":
                    clocks[(row["name"], corner)] = row
                else:
                    paths_found[(row["kind"], corner)] = row
    if not clocks:
        raise SystemExit(f"macro_clock_table: no clock pin in {' '.join(paths)}")
    return clocks, paths_found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs="+", required=True, help="release 1.0's tables")
    parser.add_argument("--new", nargs="+", required=True, help="the new slice's tables")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--rst", help="the table as reStructuredText")
    parser.add_argument("--listed-miss", nargs=3, action="append", default=[], metavar=("PIN", "CORNER", "SHIFT_PS"),
                        help="a pin and corner that may miss the tolerance, up to this shift")
    args = parser.parse_args()

    listed = {}
    for name, corner, shift_text in args.listed_miss:
        try:
            listed[(name, corner)] = float(shift_text)
        except ValueError:
            raise SystemExit(f"macro_clock_table: listed miss of {name} at {corner}: '{shift_text}' is no shift in ps")
        if abs(listed[(name, corner)]) <= args.tolerance:
            raise SystemExit(f"macro_clock_table: listed miss of {name} at {corner}: {shift_text} ps is within "
                             "the tolerance")

    reference, reference_paths = read(args.reference)
    new, new_paths = read(args.new)

    faults = []
    for key in sorted(set(reference) | set(new)):
        if key not in reference or key not in new:
            faults.append(f"{key[0]} at the {key[1]} corner is in one release only")
    for key in sorted(listed):
        if key not in new:
            faults.append(f"the listed miss {key[0]} at the {key[1]} corner is no pin of the new slice")
    misses = []
    rows = []
    for key in sorted(set(reference) & set(new), key=lambda key: (key[1] != "slow", key[0])):
        name, corner = key
        before, after = reference[key], new[key]
        shift = float(after["arrival_ps"]) - float(before["arrival_ps"])
        transition_before = float(before["transition_ps"])
        transition_after = float(after["transition_ps"])
        verdict = "ok"
        allowed = listed.get(key)
        if abs(shift) > args.tolerance:
            verdict = "late" if shift > 0 else "early"
            if allowed is not None and shift * allowed > 0 and abs(round(shift, 1)) <= abs(allowed):
                verdict = f"{verdict}, listed miss"
                misses.append(f"{name} at the {corner} corner arrives {shift:+.1f} ps from release 1.0, "
                              f"a listed miss (up to {allowed:+.1f} ps)")
            elif allowed is not None:
                faults.append(f"{name} at the {corner} corner arrives {shift:+.1f} ps from release 1.0, "
                              f"beyond its listed miss of {allowed:+.1f} ps")
            else:
                faults.append(f"{name} at the {corner} corner arrives {shift:+.1f} ps from release 1.0")
        elif allowed is not None:
            faults.append(f"{name} at the {corner} corner arrives {shift:+.1f} ps from release 1.0, within the "
                          "tolerance, but is listed as a miss: take it off the list")
        if transition_after > transition_before:
            verdict = "slow transition" if verdict == "ok" else verdict + ", slow transition"
            faults.append(f"{name} at the {corner} corner has a transition of {transition_after:.1f} ps "
                          f"against {transition_before:.1f} ps")
        rows.append([name, corner, before["arrival_ps"], after["arrival_ps"], f"{shift:+.1f}",
                     before["transition_ps"], after["transition_ps"], after["cell"], verdict])

    header = ["pin", "corner", "1.0 arrival", "1.2 arrival", "shift", "1.0 transition", "1.2 transition",
              "1.2 driver", "verdict"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))

    path_rows = []
    for key in sorted(new_paths, key=lambda key: (key[1] != "slow", key[0])):
        kind, corner = key
        after = float(new_paths[key]["slack_ps"])
        before = f"{float(reference_paths[key]['slack_ps']):+.1f}" if key in reference_paths else "-"
        path_rows.append([kind, corner, before, f"{after:+.1f}", new_paths[key]["name"]])
        print(f"{kind} at the {corner} corner: {before} ps in release 1.0, {after:+.1f} ps now "
              f"(to {new_paths[key]['name']})")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [["Pin", "Corner", "1.0 arrival (ps)", "1.2 arrival (ps)", "Shift (ps)",
                         "1.0 transition (ps)", "1.2 transition (ps)", "1.2 driver"]] + [row[:8] for row in rows]:
                out.write(f"   * - {row[0] if row[0].startswith('Pin') else '``' + row[0] + '``'}\n")
                for value in row[1:]:
                    out.write(f"     - {value}\n")
            out.write("\n.. list-table::\n   :header-rows: 1\n\n")
            for row in [["Path", "Corner", "1.0 slack (ps)", "1.2 slack (ps)", "1.2 endpoint"]] + path_rows:
                out.write(f"   * - {row[0]}\n")
                for value in row[1:]:
                    out.write(f"     - {value}\n")

    for miss in misses:
        print(f"macro_clock_table: {miss}")
    for fault in faults:
        print(f"macro_clock_table: {fault}")
    if faults:
        print(f"macro_clock_table: FAIL, {len(faults)} faults")
        return 1
    within = len(rows) - len(misses)
    print(f"macro_clock_table: PASS, {within} of {len(rows)} pins and corners within {args.tolerance:g} ps, "
          f"{len(misses)} listed misses, no transition slower than release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Share of SLVT cells in the final layout of each level.

Cells are counted by their master's flavor suffix (_R, _L, _SL). Fillers and
taps hold no logic, so they are left out of the share and only reported.
Macros and hardened blocks belong to no flavor and are not counted.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def count(def_path):
    """Cells of each flavor, logic and physical apart, from a DEF's COMPONENTS."""
    logic, physical = Counter(), Counter()
    inside = False
    seen = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                match = FLAVOR.search(master)
                if match:
                    (physical if PHYSICAL.match(master) else logic)[match.group(1)] += 1
    if not seen or inside:
        raise ValueError("no complete COMPONENTS section")
    return logic, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    options = parser.parse_args()

    failed = 0
    for item in options.levels:
        level, _, path = item.partition("=")
        if not Path(path).is_file():
            print(f"FAIL {level}: no final layout {path}")
            failed += 1
            continue
        try:
            logic, physical = count(path)
        except ValueError as error:
            print(f"FAIL {level}: {path}: {error}")
            failed += 1
            continue
        cells = sum(logic.values())
        if cells == 0:
            print(f"FAIL {level}: {path} places no standard cell")
            failed += 1
            continue
        share = 100.0 * logic["SL"] / cells
        verdict = "PASS" if share <= options.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {level}: {logic['SL']} of {cells} cells SLVT ({share:.1f}%, limit {options.limit:g}%), "
              f"{logic['L']} LVT, {logic['R']} RVT; {sum(physical.values())} fillers and taps not counted")
    print(f"{len(options.levels) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

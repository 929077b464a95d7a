#!/usr/bin/env python3
"""Writes the design files of release 1.2 from those of release 1.0 and 1.1.

The slice of release 1.2 is release 1.0's slice with the patches of lp/ on
top of release 1.1's sources. Its design file takes the slice's own files
from designs/fpk_slice.json and the bench of release 1.1 from
designs/fpk_top_eco.json, all read from the patched copy. The top's design
file is release 1.1's with every source taken from that copy.
"""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
ECO_SOURCES = "build/fpk_top_eco/src"
LP_SOURCES = "build/fpk_slice_lp/src"


def in_copy(name):
    """A source's path in the release 1.2 copy, from its path in rtl/, tb/ or model/ or in release 1.1's copy."""
    return f"{LP_SOURCES}/{name.removeprefix(ECO_SOURCES + '/')}"


def slice_design(slice_base, top_eco):
    design = json.loads(json.dumps(slice_base))
    design["files"] = [in_copy(name) for name in slice_base["files"]]

    # The bench's files are the rest of release 1.1's top, then its bench.
    slice_files = set(slice_base["files"])
    rest = [name for name in top_eco["files"] if name.removeprefix(ECO_SOURCES + "/") not in slice_files]
    bench = design["bench"]
    bench["files"] = [in_copy(name) for name in rest + top_eco["bench"]["files"]]
    bench["plusargs"] = list(top_eco["bench"]["plusargs"])
    bench["seconds"] = top_eco["bench"]["seconds"]
    design["model"] = in_copy(top_eco["model"])
    return design


def top_design(top_eco):
    design = json.loads(json.dumps(top_eco))
    design["files"] = [in_copy(name) for name in top_eco["files"]]
    design["bench"]["files"] = [in_copy(name) for name in top_eco["bench"]["files"]]
    design["model"] = in_copy(top_eco["model"])
    return design


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if a committed design file differs")
    args = parser.parse_args()

    designs = ROOT / "designs"
    slice_base = json.loads((designs / "fpk_slice.json").read_text())
    top_eco = json.loads((designs / "fpk_top_eco.json").read_text())
    wanted = {
        designs / "fpk_slice_lp.json": text(slice_design(slice_base, top_eco)),
        designs / "fpk_top_lp.json": text(top_design(top_eco)),
    }

    stale = []
    for path, content in wanted.items():
        if args.check:
            if not path.exists() or path.read_text() != content:
                stale.append(path.relative_to(ROOT))
        else:
            path.write_text(content)
            print(f"wrote {path.relative_to(ROOT)}")
    if stale:
        print("design files differ from their sources: " + " ".join(map(str, stale)) + " (make lp-designs)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

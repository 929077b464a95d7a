#!/usr/bin/env python3
"""Fails if a netlist or DEF names a memory shape that the release withdrew."""

import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from tech_setup import WITHDRAWN  # noqa: E402


def lines_of(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def main():
    paths = [Path(name) for name in sys.argv[1:]]
    if not paths:
        sys.exit("check_withdrawn: no netlist or DEF given")

    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in WITHDRAWN) + r")\b")
    found = 0
    for path in paths:
        if not path.is_file():
            sys.exit(f"check_withdrawn: {path} is missing")
        with lines_of(path) as handle:
            for number, line in enumerate(handle, 1):
                match = pattern.search(line)
                if match:
                    print(f"{path}:{number}: {match.group(1)}: {line.strip()[:120]}")
                    found += 1
    if found:
        sys.exit(f"check_withdrawn: {found} lines name a withdrawn shape")
    print(f"check_withdrawn: {len(paths)} files, none names {' or '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()

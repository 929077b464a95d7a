#!/usr/bin/env python3
"""The sign-off DRC windows that hold a new cell of an ECO or a wire of a net
that it routed, on the grid of drc_windows.py."""

import argparse
import math
import re
import sys

from drc_windows import WINDOW_UM, grid


def read_def(path, cells, nets):
    """Boxes of the named components and points of the named nets' wires."""
    units = None
    boxes = []
    points = []
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and words[-1] == ";":
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[1] in cells:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                raise SystemExit(f"{path}: component {words[1]} is not placed")
            boxes.append((words[1], int(match.group(1)) / units, int(match.group(2)) / units))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1] if words[1] in nets else None
                last = None
            if not net:
                continue
            # Each wire runs from one point to the next of its path, a star
            # standing for the coordinate before. A path starts at ROUTED or
            # NEW, and the points along a segment are taken every 0.5 um.
            for token in re.findall(r"ROUTED|NEW|\( (?:-?\d+|\*) (?:-?\d+|\*)", line):
                if token in ("ROUTED", "NEW"):
                    last = None
                    continue
                x_text, y_text = token[2:].split()
                x = last[0] if x_text == "*" else int(x_text) / units
                y = last[1] if y_text == "*" else int(y_text) / units
                if last is None:
                    points.append((net, x, y))
                else:
                    steps = max(1, math.ceil(max(abs(x - last[0]), abs(y - last[1])) / 0.5))
                    for step in range(1, steps + 1):
                        points.append((net, last[0] + (x - last[0]) * step / steps, last[1] + (y - last[1]) * step / steps))
                last = (x, y)
    return boxes, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the new cells, one a line, the name first")
    parser.add_argument("--nets", nargs="+", required=True, help="files of the routed nets, one a line")
    args = parser.parse_args()

    def escaped(name):
        return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)

    cells = {escaped(line.split()[0].strip("{}")) for line in open(args.cells) if line.strip()}
    nets = {escaped(line.strip()) for path in args.nets for line in open(path) if line.strip()}
    boxes, points = read_def(args.def_file, cells, nets)
    found_cells = {name for name, _, _ in boxes}
    found_nets = {name for name, _, _ in points}
    if found_cells != cells or found_nets != nets:
        missing = sorted(cells - found_cells) + sorted(nets - found_nets)
        raise SystemExit(f"not in {args.def_file}: {' '.join(missing[:10])}")

    xs, ys = grid(args.gds, args.top)
    windows = {}

    def window(x, y):
        column = max(0, min(len(xs) - 2, int(sum(1 for edge in xs[1:-1] if x >= edge))))
        line = max(0, min(len(ys) - 2, int(sum(1 for edge in ys[1:-1] if y >= edge))))
        return column, line

    for name, x, y in boxes:
        windows.setdefault(window(x, y), set()).add("cell")
    for name, x, y in points:
        windows.setdefault(window(x, y), set()).add("wire")
    for (column, line), kinds in sorted(windows.items()):
        print(f"{column} {line} {'+'.join(sorted(kinds))}")
    print(f"eco_windows: {len(windows)} windows of {(len(xs) - 1) * (len(ys) - 1)}, "
          f"{len(boxes)} cells and {len(points)} wire points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Which of a die's 10 um windows each sign-off DRC run checked.

The sign-off's deck runs on a draw of windows, each cut out of the GDS with
a margin of shapes around it. The die is split into equal columns and lines
of at most 10 um. A cut is placed in the window that, widened by the
margin, holds the most of the cut's small shapes (under 1 um), and that
window must hold at least MIN_SHARE of them; otherwise the cut can't be
placed and the run fails. Two cuts of one run in the same window fail too.

A cut's own extent is no guide: it can keep shapes of a cell that reaches
far past the window, and a dense via row in the margin can outnumber the
window's own shapes, so neither the middle of the shapes nor the densest
window is taken."""

import argparse
import glob
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
# The margin seen in the cuts is about 0.6 um
MARGIN_UM = 0.7
MIN_SHARE = 0.9


def grid(gds, top):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"drc_windows: {gds} has no cell {top}")
    box = cell.dbbox()
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (box.width(), box.height()))
    return np.linspace(box.left, box.right, columns + 1), np.linspace(box.bottom, box.top, lines + 1)


def small_shapes(path):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    xc, yc = [], []
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < 1.0 and box.height() < 1.0:
                xc.append(box.center().x)
                yc.append(box.center().y)
            shapes.next()
    return np.array(xc), np.array(yc)


def place(x, y, xs, ys):
    """The window that holds the most of the shapes, and the share it holds"""
    best, where = -1, None
    for column in range(len(xs) - 1):
        in_column = (x >= xs[column] - MARGIN_UM) & (x <= xs[column + 1] + MARGIN_UM)
        if not in_column.any():
            continue
        for line in range(len(ys) - 1):
            count = int(np.count_nonzero(in_column & (y >= ys[line] - MARGIN_UM) & (y <= ys[line + 1] + MARGIN_UM)))
            if count > best:
                best, where = count, (column, line)
    return where, best / len(x)


def window_of(job):
    path, xs, ys = job
    x, y = small_shapes(path)
    if not len(x):
        return path, None, 0.0
    where, share = place(x, y, xs, ys)
    return path, where, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS that the runs read")
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="cuts read side by side")
    parser.add_argument("--list", help="file to write each run's windows to, a line each: seed, column, line")
    parser.add_argument("--targets", help="windows that must be checked, a line each: column, line; fails on any"
                                          " that no run checked")
    parser.add_argument("runs", nargs="+", metavar="SEED=FOLDER", help="a run's seed and its output folder")
    args = parser.parse_args()
    listed = []

    xs, ys = grid(args.gds, args.top)
    total = (len(xs) - 1) * (len(ys) - 1)
    covered = set()
    failed = False
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for item in args.runs:
            seed, _, folder = item.partition("=")
            files = sorted(glob.glob(str(Path(folder) / "drc" / "window*.gds")))
            if not files:
                print(f"drc_windows: no windows in {folder}/drc")
                return 1
            windows = set()
            for path, where, share in pool.map(window_of, [(path, xs, ys) for path in files]):
                if where is None or share < MIN_SHARE:
                    print(f"drc_windows: {path} can't be placed: the best window holds {share:.0%} of its small shapes")
                    failed = True
                elif where in windows:
                    print(f"drc_windows: {path} falls in window {where}, which another cut of the run holds")
                    failed = True
                else:
                    windows.add(where)
            if failed:
                return 1
            new = windows - covered
            covered |= windows
            listed += [f"{seed} {column} {line}" for column, line in sorted(windows)]
            print(f"seed {seed}: {len(windows)} windows, {len(new)} not checked before, {len(covered)} of {total} so far")
    missing = sorted(set(np.ndindex(len(xs) - 1, len(ys) - 1)) - covered)
    if missing:
        print(f"not checked: {len(missing)} windows, " + " ".join(f"({c},{l})" for c, l in missing[:40]))
    print(f"drc windows: {len(covered)} of {total} checked")
    if args.list:
        Path(args.list).write_text("".join(f"{item}\n" for item in listed))
    if args.targets:
        targets = set()
        for row in open(args.targets):
            words = row.split()
            if words:
                targets.add((int(words[0]), int(words[1])))
        if not targets:
            print(f"drc_windows: no target window in {args.targets}")
            return 1
        left = sorted(targets - covered)
        print(f"targets: {len(targets) - len(left)} of {len(targets)} checked")
        if left:
            print("targets not checked: " + " ".join(f"({c},{l})" for c, l in left))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

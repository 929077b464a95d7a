#!/usr/bin/env python3
"""Feed points of the top's supply at its bump sites, as sign-off's [power] sources."""

import argparse
import re
import sys


def read_def(path):
    """Die box and the M9 stripes of each supply net, in um."""
    units = None
    die = None
    stripes = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and net is not None:
                width, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if x1 != x2:
                    sys.exit(f"M9 stripe of {net} at y = {y1 / units} is not vertical")
                stripes.setdefault(net, []).append(
                    (x1 / units, min(y1, y2) / units, max(y1, y2) / units, int(width) / units))
    if units is None or die is None:
        sys.exit(f"no units or die area in {path}")
    return die, stripes


def first_site(extent, pitch, pad):
    """Offset of the first site along one side of the die.

    Sites of the two rails alternate every half pitch. An odd number of
    them, centred on the side, puts a site of the same rail at both ends.
    """
    half = pitch / 2
    count = int((extent - pad) / half + 1e-9) + 1
    if count % 2 == 0:
        count -= 1
    return (extent - half * (count - 1)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="feed points along a stripe, um")
    arguments = parser.parse_args()

    die, stripes = read_def(arguments.def_file)
    half_pad = arguments.pad / 2

    # Each rail on a square array, centred on the die, the VSS array half a
    # pitch off the VDD array in both directions
    x_first = first_site(die[2] - die[0], arguments.pitch, arguments.pad)
    y_first = first_site(die[3] - die[1], arguments.pitch, arguments.pad)
    half = arguments.pitch / 2
    origins = {"VDD": (x_first, y_first), "VSS": (x_first + half, y_first + half)}
    print(f"# Bump sites every {arguments.pitch:g} um for each rail, pads of {arguments.pad:g} um,")
    print(f"# written by flow/fpk_top/bumps.py from {arguments.def_file}")
    for net, (x_origin, y_origin) in origins.items():
        if net not in stripes:
            sys.exit(f"no M9 stripes of {net}")
        points = []
        sites = 0
        y = die[1] + y_origin
        while y + half_pad <= die[3]:
            x = die[0] + x_origin
            while x + half_pad <= die[2]:
                fed = 0
                for stripe_x, low, high, width in stripes[net]:
                    if abs(stripe_x - x) > half_pad - width / 2:
                        continue
                    offset = -half_pad
                    while offset <= half_pad + 1e-9:
                        if low <= y + offset <= high:
                            points.append((stripe_x, y + offset))
                        offset += arguments.step
                    fed += 1
                if fed == 0:
                    sys.exit(f"the {net} site at ({x:g}, {y:g}) covers no M9 stripe of {net}")
                sites += 1
                x += arguments.pitch
            y += arguments.pitch
        print(f"# {net}: {sites} sites, {len(points)} points")
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="feed points along a stripe, um")
    arguments = parser.parse_args()

    die, stripes = read_def(arguments.def_file)
    half_pad = arguments.pad / 2

    # VDD sites at half a pitch from the die's corner, VSS sites between them
    origins = {"VDD": arguments.pitch / 2, "VSS": arguments.pitch}
    print(f"# Bump sites every {arguments.pitch:g} um for each rail, pads of {arguments.pad:g} um,")
    print(f"# written by flow/fpk_top/bumps.py from {arguments.def_file}")
    for net, origin in origins.items():
        if net not in stripes:
            sys.exit(f"no M9 stripes of {net}")
        points = []
        sites = 0
        y = die[1] + origin
        while y + half_pad <= die[3]:
            x = die[0] + origin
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

#!/usr/bin/env python3
"""Die and core of the top, worked out from the slice's LEF outline.

Prints two lines for make: the die and the core box, in microns.
"""

import argparse
import re
import sys

# ASAP7 grid in nanometres
SITE = 54
ROW = 270
M5_PITCH = 48
MARGIN = 1080


def round_up(value, step, offset=0):
    return offset + -(-(value - offset) // step) * step


def round_down(value, step, offset=0):
    return offset + (value - offset) // step * step


def slice_size(lef):
    with open(lef) as text:
        for line in text:
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if found:
                return [round(float(value) * 1000) for value in found.groups()]
    sys.exit(f"outline.py: no SIZE in {lef}")


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--column", type=float, required=True, help="west column, um")
    parser.add_argument("--channel", type=float, required=True, help="widest channel between slices, um")
    parser.add_argument("--channel-rows", type=int, required=True, help="rows between the slice rows")
    parser.add_argument("--strip-rows", type=int, required=True, help="rows of the north strip")
    args = parser.parse_args()

    width, height = slice_size(args.lef)
    column = round(args.column * 1000)
    channel = round(args.channel * 1000)

    # Slice origins on the M5 pitch, so that the slices' pins fall on the
    # top's tracks, and the core's east edge on the first site past the
    # fourth column.
    first_x = round_up(MARGIN + column, M5_PITCH)
    step = round_down(width + channel, M5_PITCH)
    core_urx = round_up(first_x + 3 * step + width, SITE, MARGIN)

    # Two rows of slices, the channel between them and the strip, each
    # slice taking whole rows.
    slice_rows = -(-height // ROW)
    core_ury = MARGIN + (2 * slice_rows + args.channel_rows + args.strip_rows) * ROW

    print(f"0 0 {microns(core_urx + MARGIN)} {microns(core_ury + MARGIN)}")
    print(f"{microns(MARGIN)} {microns(MARGIN)} {microns(core_urx)} {microns(core_ury)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The power of a hardened block as its parent's sign-off counts it.

The parent's drop analysis loads each copy of the block with the power of
the block's own run, and counts it at 0 mW without a word when that run is
missing or partial. 'ready' fails unless the block's run holds a power
figure above zero. 'used' fails unless the parent's run says that it
counted each copy with exactly that figure, and that its level check read
that run.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"slice_power: {path}: {error}")


def block_power(path):
    power = load(path).get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        sys.exit(f"slice_power: {path} holds no power above 0 mW ({power})")
    return power


def ready(args):
    power = block_power(args.block_report)
    print(f"slice_power: {args.block_report} gives {power:.4g} mW for the parent")


def used(args):
    power = block_power(args.block_report)
    parent = load(args.parent_report)
    checks = parent.get("checks", {})
    notes = checks.get("power", {}).get("notes", [])
    counted = [match for note in notes
               if (match := re.fullmatch(rf"each {re.escape(args.block)} counts with the (\S+) mW of its own run", note))]
    if not counted:
        sys.exit(f"slice_power: {args.parent_report} does not say with what power it counted each {args.block}")
    stated = counted[0].group(1)
    if stated != f"{power:.4g}":
        sys.exit(f"slice_power: {args.parent_report} counted each {args.block} with {stated} mW, "
                 f"and {args.block_report} gives {power:.4g} mW")
    levels = [item for item in checks.get("levels", {}).get("items", []) if item.get("name") == args.block]
    read = levels[0].get("text", "").split(" says ")[0] if levels else ""
    if not read or Path(read).resolve() != Path(args.block_report).resolve():
        sys.exit(f"slice_power: the level check of {args.parent_report} read '{read}', not {args.block_report}")
    print(f"slice_power: {args.parent_report} counted each {args.block} with {stated} mW, "
          f"the power of {args.block_report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("ready", help="the block's run holds its power")
    first.add_argument("block_report", help="report.json of the block's run")
    first.set_defaults(run=ready)
    second = commands.add_parser("used", help="the parent's run counted the block with that power")
    second.add_argument("block_report", help="report.json of the block's run")
    second.add_argument("parent_report", help="report.json of the parent's run")
    second.add_argument("--block", default="fpk_slice", help="the block's cell name")
    second.set_defaults(run=used)
    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())

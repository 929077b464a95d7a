#!/usr/bin/env python3
"""Fails unless two LEF abstracts hold the same macro: every pin with its
shapes, and everything else, in whatever order the pins are written."""

import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def parts(path):
    text = open(path).read()
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    if not pins:
        raise SystemExit(f"{path}: no pin found")
    return pins, PIN.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs=2)
    args = parser.parse_args()
    (pins, rest), (other_pins, other_rest) = (parts(path) for path in args.lef)
    faults = []
    for name in sorted(set(pins) | set(other_pins)):
        if name not in pins or name not in other_pins:
            faults.append(f"pin {name} is in one abstract only")
        elif pins[name] != other_pins[name]:
            faults.append(f"pin {name} differs")
    if rest != other_rest:
        faults.append("the outline, obstructions or header differ")
    for fault in faults:
        print(f"same_abstract: {fault}")
    if faults:
        return 1
    print(f"same_abstract: {len(pins)} pins and the rest equal in {args.lef[0]} and {args.lef[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

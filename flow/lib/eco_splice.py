#!/usr/bin/env python3
"""Splices the wiring of the routed nets of a scratch DEF into a placed DEF."""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """The NETS section's entries by name, with the section's line span."""
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    i = start + 1
    while i < end:
        match = ENTRY_START.match(lines[i])
        if not match:
            raise SystemExit(f"line {i + 1}: no net entry starts here: {lines[i].strip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[match.group(1)] = lines[first:i + 1]
        order.append(match.group(1))
        i += 1
    return start, end, entries, order


def def_name(name):
    """A net name as DEF writes it, with the brackets of a bus bit escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF of the patched layout, without the touched nets' wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--drc", required=True, help="the router's violation report of the scratch session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.nets) if line.strip()]

    # The held nets' wires read as special boxes in the scratch session,
    # where a piece of a wire can break a rule of area that the whole wire
    # meets. Only violations of a routed net or a new cell count.
    report = open(args.drc).read()
    violations = re.findall(r"violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = (.*?)\n", report)
    routed = set(touched)
    own = [v for v in violations
           if any((src.startswith("net:") and src[4:] in routed) or src.startswith("inst:eco_") for src in v[1].split())]
    print(f"eco_splice: {len(violations)} violations in the scratch route, {len(own)} of them on routed nets or new cells")
    for kind, sources, box in own[:20]:
        print(f"  {kind}: {sources} at {box}")
    if own:
        raise SystemExit("the scratch route left violations on the nets it routed")
    placed = open(args.placed).read().splitlines()
    routed = open(args.routed).read().splitlines()
    start, end, placed_entries, order = net_entries(placed)
    _, _, routed_entries, _ = net_entries(routed)

    spliced = 0
    for name in touched:
        key = name if name in placed_entries else def_name(name)
        if key not in placed_entries:
            raise SystemExit(f"net {name} is not in {args.placed}")
        if key not in routed_entries:
            raise SystemExit(f"net {name} is not among the routed nets of {args.routed}")
        if any("ROUTED" in line for line in placed_entries[key]):
            raise SystemExit(f"net {name} still has wires in {args.placed}")
        wiring = routed_entries[key]
        if not any("ROUTED" in line for line in wiring):
            raise SystemExit(f"net {name} has no wires in {args.routed}")
        connections = [line for line in placed_entries[key] if "ROUTED" not in line]
        routed_connections = " ".join(line for line in wiring).split("+ ROUTED")[0]
        if sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(connections))) != \
                sorted(re.findall(r"\( (\S+ \S+) \)", routed_connections)):
            raise SystemExit(f"net {name} connects other pins in the two files")
        placed_entries[key] = wiring
        spliced += 1

    body = [line for name in order for line in placed_entries[name]]
    with open(args.out, "w") as out:
        out.write("\n".join(placed[:start + 1] + body + placed[end:]) + "\n")
    print(f"eco_splice: the wiring of {spliced} nets taken from {args.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

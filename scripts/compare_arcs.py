#!/usr/bin/env python3
"""Compares every boundary arc of a block's Liberty timing models with a
reference release, corner by corner, and fails on an arc that is worse by
more than the tolerance.

An input's setup or hold time is worse when it is larger. Clock to output
is worse when the late arc is later (the parent's setup) or the early arc,
the group with an sdf_cond, is earlier (the parent's hold). Each table is
compared at the reference's index points, the other table interpolated
there where its axes differ."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                node.attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node.groups.append(group(name, arguments))
                else:
                    node.attributes.setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return node

    root = group("file", [])
    libraries = [node for node in root.groups if node.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("expected one library group")
    return libraries[0]


def numbers(text):
    return [float(item) for item in ",".join(text if isinstance(text, list) else [text]).split(",") if item.strip()]


def arcs(path):
    """Each arc's table by (pin, related pin, kind, early or late, table)."""
    library = parse(open(path).read())
    templates = {}
    for node in library.groups:
        if node.kind == "lu_table_template":
            templates[node.args[0]] = [numbers(node.attributes[index]) for index in ("index_1", "index_2")
                                       if index in node.attributes]
    found = {}
    cells = [node for node in library.groups if node.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")

    def pins(node):
        for child in node.groups:
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = KINDS.get(timing.attributes.get("timing_type", "combinational"))
            if kind is None:
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                axes = templates.get(table.args[0], []) if table.args else []
                axes = [numbers(table.attributes[index]) if index in table.attributes else axis
                        for index, axis in zip(("index_1", "index_2"), axes)]
                rows = [numbers(row) for row in table.attributes["values"]]
                key = (pin.args[0], timing.attributes.get("related_pin", ""), kind, side, table.kind)
                if key in found:
                    raise ValueError(f"{path}: arc {key} given twice")
                found[key] = (axes, rows)
    if not found:
        raise ValueError(f"{path}: no setup, hold or clock to output arc")
    return found


def lookup(axes, rows, point):
    """Value of a table at a point, interpolated linearly on each axis."""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        for low in range(len(axis) - 1):
            if value <= axis[low + 1] or low == len(axis) - 2:
                span = axis[low + 1] - axis[low]
                return low, low + 1, (value - axis[low]) / span if span else 0.0
    if len(axes) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, weight = bracket(axes[0], point[0])
        return flat[low] + (flat[high] - flat[low]) * weight
    low_1, high_1, weight_1 = bracket(axes[0], point[0])
    low_2, high_2, weight_2 = bracket(axes[1], point[1])
    near = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * weight_2
    far = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * weight_2
    return near + (far - near) * weight_1


def points(axes):
    if len(axes) == 1:
        return [(value,) for value in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def worsening(key, reference, other):
    """Largest amount, in the table's unit, by which other is worse than reference."""
    kind, side = key[2], key[3]
    worst = None
    for point in points(reference[0]):
        before = lookup(*reference, point)
        after = lookup(*other, point)
        change = before - after if kind == "clock to output" and side == "early" else after - before
        worst = change if worst is None else max(worst, change)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "REFERENCE", "NEW"), help="a corner and its two Liberty models")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--rst", help="the worst arc of each kind and corner as reStructuredText")
    args = parser.parse_args()

    faults = []
    summary = []
    for corner, reference_path, new_path in args.corner:
        reference = arcs(reference_path)
        new = arcs(new_path)
        for key in sorted(set(reference) ^ set(new)):
            faults.append(f"{corner}: arc {' '.join(key)} is in one model only")
        worst = {}
        for key in sorted(set(reference) & set(new)):
            change = worsening(key, reference[key], new[key])
            group = (key[2], key[3]) if key[2] == "clock to output" else (key[2], "")
            if group not in worst or change > worst[group][0]:
                worst[group] = (change, key)
            if change > args.tolerance:
                faults.append(f"{corner}: {key[2]} {key[3] if key[2] == 'clock to output' else ''} "
                              f"{key[0]} from {key[1]} ({key[4]}) is worse by {change:.1f} ps")
        count = len(set(reference) & set(new))
        for (kind, side), (change, key) in sorted(worst.items()):
            label = f"{kind}, {side}" if side else kind
            summary.append([corner, label, f"{change:+.1f}", key[0], key[4]])
            print(f"{corner}: {label}: worst change {change:+.1f} ps at {key[0]} ({key[4]})")
        print(f"{corner}: {count} tables compared")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [["Corner", "Arc", "Worst change (ps)", "Pin", "Table"]] + summary:
                out.write(f"   * - {row[0]}\n")
                for value in row[1:]:
                    out.write(f"     - {value}\n")

    for fault in faults:
        print(f"compare_arcs: {fault}")
    if faults:
        print(f"compare_arcs: FAIL, {len(faults)} arcs worse than the reference by more than {args.tolerance:g} ps")
        return 1
    print(f"compare_arcs: PASS, no arc worse than the reference by more than {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

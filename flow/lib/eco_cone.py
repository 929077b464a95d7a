#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist, for a functional ECO."""

import argparse
import json
import re
import sys

REGISTER_MASTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")


def base_name(instance):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def matches(name, pattern):
    """Glob match in which * is the only wildcard, so that brackets are bus bits."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def split_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances, ports and nets of a flat structural Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = split_name(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S)
    body = text[text.index(";") + 1:]
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [split_name(bit) for bit in net.strip("{} ").split(",")]
                connections[pin] = bits
            else:
                connections[pin] = split_name(net)
        instances[split_name(name)] = {"master": master, "pins": connections}
    if re.search(r"\bassign\b", body):
        raise SystemExit(f"{path}: assign statements are not handled")
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the changed registers' names, without the cell kind")
    parser.add_argument("--base-nets", nargs="*", default=[],
                        help="NET=REGISTER pairs, * standing for a bit: nets of the new netlist that carry the"
                             " start layout's D input of a changed register")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl commands for the layout tool")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    ports, instances = read_netlist(args.netlist)

    # drivers and loads
    drivers = {}
    loads = {}
    for name, port_direction in ports.items():
        if port_direction == "input":
            drivers[name] = ("port", name)
    for name, instance in instances.items():
        master_pins = directions.get(instance["master"])
        if master_pins is None:
            raise SystemExit(f"no LEF for {instance['master']} ({name})")
        for pin, net in instance["pins"].items():
            if isinstance(net, list):
                continue
            direction = master_pins.get(pin)
            if direction is None:
                raise SystemExit(f"{instance['master']} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for name, instance in instances.items():
        for pin, bits in instance["pins"].items():
            if isinstance(bits, list):
                # bus pins of hardened blocks, most significant bit first
                direction = directions[instance["master"]].get(f"{pin}[0]")
                for index, net in enumerate(reversed(bits)):
                    if directions[instance["master"]].get(f"{pin}[{index}]") == "OUTPUT":
                        drivers[net] = (name, f"{pin}[{index}]")

    registers = {name: instance for name, instance in instances.items()
                 if REGISTER_MASTER.match(instance["master"])}
    changed = sorted(name for name in registers
                     if any(matches(base_name(name), pattern) for pattern in args.registers))
    unmatched = [pattern for pattern in args.registers
                 if not any(matches(base_name(name), pattern) for name in changed)]
    if unmatched:
        raise SystemExit(f"no register matches {' '.join(unmatched)}")

    # D nets of the registers that keep their logic
    held_d_nets = {}
    for name, instance in registers.items():
        if name not in changed:
            held_d_nets.setdefault(instance["pins"]["D"], base_name(name))

    anchors = {}
    cells = {}

    # nets that carry a changed register's D input of the start layout
    base_nets = {}
    for pair in args.base_nets:
        net_pattern, register_pattern = pair.split("=")
        regex = re.escape(net_pattern).replace(r"\*", "(.*)")
        for net in set(drivers) | set(loads):
            match = re.fullmatch(regex, net)
            if match:
                base_nets[net] = register_pattern.replace("*", match.group(1))
    if args.base_nets and not base_nets:
        raise SystemExit(f"no net matches {' '.join(args.base_nets)}")
    changed_bases = {base_name(name) for name in changed}

    def anchor(net):
        if net in base_nets and base_nets[net] in changed_bases:
            return {"start_d_of": base_nets[net]}
        if net in held_d_nets:
            return {"d_of": held_d_nets[net]}
        driver = drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        owner, pin = driver
        if owner == "port":
            return {"port": pin}
        master = instances[owner]["master"]
        if REGISTER_MASTER.match(master):
            return {"register": base_name(owner), "pin": pin}
        if master in directions and not re.search(r"_ASAP7_", master):
            return {"instance": owner, "pin": pin}
        if CLOCK_GATE_MASTER.match(master):
            raise SystemExit(f"cone reaches the clock gate {owner}")
        return None

    def walk(net):
        if net in anchors or any(net in cell["outputs"] for cell in cells.values()):
            return
        found = anchor(net)
        if found is not None:
            anchors[net] = found
            return
        owner, _ = drivers[net]
        instance = instances[owner]
        master_pins = directions[instance["master"]]
        cell = {"master": instance["master"], "inputs": {}, "outputs": {}}
        for pin, pin_net in instance["pins"].items():
            if master_pins[pin] == "OUTPUT":
                cell["outputs"][pin] = pin_net
            else:
                cell["inputs"][pin] = pin_net
        cells[owner] = cell
        if len(cells) > args.max_cells:
            raise SystemExit(f"the cones pass {args.max_cells} cells at {owner}: an anchor is missing")
        for pin_net in cell["inputs"].values():
            walk(pin_net)

    for name in changed:
        walk(registers[name]["pins"]["D"])

    patch = {
        "netlist": args.netlist,
        "registers": [
            {"name": name, "base": base_name(name), "master": registers[name]["master"],
             "pins": registers[name]["pins"]}
            for name in changed
        ],
        "cells": [dict(name=name, **cell) for name, cell in sorted(cells.items())],
        "anchors": [dict(net=net, **value) for net, value in sorted(anchors.items())],
    }
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)

    def braced(text):
        if re.search(r"[{}\\]", text):
            raise SystemExit(f"name {text} cannot be written in braces")
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write(f"# written by eco_cone.py from {args.netlist}\n")
        for net, value in sorted(anchors.items()):
            kind = next(iter(value))
            words = [braced(str(item)) for item in value.values()]
            out.write(f"eco_anchor {braced(net)} {kind} {' '.join(words)}\n")
        for name, cell in sorted(cells.items()):
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted({**cell["inputs"], **cell["outputs"]}.items()))
            out.write(f"eco_cell {braced(name)} {cell['master']} {{{pins}}}\n")
        for name in changed:
            register = registers[name]
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(register["pins"].items()))
            out.write(f"eco_register {braced(name)} {braced(base_name(name))} {register['master']} {{{pins}}}\n")

    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco_cone: {len(changed)} registers, {len(cells)} cells, {len(anchors)} anchors")
    for name in changed:
        print(f"  register {name}")
    for net, value in sorted(anchors.items()):
        print(f"  anchor {net}: {value}")
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

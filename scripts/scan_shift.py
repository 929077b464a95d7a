#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist through every chain.

`prepare` traces every chain of the netlist from its scan inputs, through
buffers, inverters, scan flip-flops and the chains of any block instance whose
netlist is given too, to its scan output. It then writes the cell models from
the Liberty functions, a testbench that shifts a pseudo-random pattern into
every chain, and the simulator's file list. `check` reads the simulator's log.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path


class TraceError(Exception):
    pass


# Liberty

def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return path.open()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.latch = None
        self.clock_gate = None


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, with their pins and state elements."""
    cells = {}
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            element = None
            for line in handle:
                opens, closes = line.count("{"), line.count("}")
                if opens:
                    match = group.match(line)
                    kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                    level = len(stack)
                    stack += [kind] + [""] * (opens - 1)
                    if kind == "cell" and level == 1:
                        cell = Cell(name) if wanted is None or name in wanted else None
                        if cell:
                            cells[name] = cell
                    elif cell and level == 2 and kind in ("pin", "ff", "latch"):
                        element = {"kind": kind, "name": name}
                elif element is not None and len(stack) == 3:
                    match = attribute.match(line)
                    if match:
                        element[match.group(1)] = match.group(2).strip()
                elif cell and len(stack) == 2:
                    match = attribute.match(line)
                    if match and match.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = match.group(2).strip()
                for _ in range(closes):
                    level = len(stack)
                    stack.pop()
                    if level == 3 and element is not None:
                        add_element(cell, element)
                        element = None
                    elif level == 2:
                        cell = None
    return cells


def add_element(cell, element):
    if element["kind"] == "pin":
        direction = element.get("direction")
        if direction == "input":
            cell.inputs.append(element["name"])
        elif direction == "output":
            cell.outputs[element["name"]] = element.get("function") or element.get("state_function")
        return
    element["names"] = [part.strip() for part in element["name"].split(",")]
    if element["kind"] == "ff":
        cell.state = element
    else:
        cell.latch = element


# Liberty functions into Python and Verilog

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+&|^'])")


def parse_function(text):
    """A function as a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise TraceError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise TraceError(f"cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1")
                                                                or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if peek() is not None:
        raise TraceError(f"cannot read Liberty function {text!r}")
    return tree


def evaluate(text, values):
    def value(node):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - value(node[1])
        left, right = value(node[1]), value(node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right
    return value(parse_function(text))


def verilog_expression(text):
    def form(node):
        kind = node[0]
        if kind == "var":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~{form(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({form(node[1])} {operator} {form(node[2])})"
    return form(parse_function(text))


def clock_edge(text):
    tree = parse_function(text)
    if tree[0] == "var":
        return "posedge", tree[1]
    if tree[0] == "not" and tree[1][0] == "var":
        return "negedge", tree[1][1]
    raise TraceError(f"clock {text!r} is not a single pin")


def cell_model(cell):
    """Verilog model of one cell from its Liberty description."""
    ports = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]

    # Integrated clock gate
    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(ports):
            raise TraceError(f"{cell.name}: clock gate of kind {cell.clock_gate} has no model here")
        lines += ["  reg enable_latched;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latched <= ENA | SE;",
                  "  assign GCLK = CLK & enable_latched;"]

    # Flip-flop, without set or clear
    elif cell.state:
        element = cell.state
        if "clear" in element or "preset" in element:
            raise TraceError(f"{cell.name}: flip-flops with set or clear have no model here")
        edge, clock = clock_edge(element["clocked_on"])
        state, inverse = element["names"]
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock}) {state} <= {verilog_expression(element['next_state'])};"]
        lines += [f"  assign {pin} = {verilog_expression(function)};" for pin, function in cell.outputs.items()]

    # Latch
    elif cell.latch:
        element = cell.latch
        state, inverse = element["names"]
        enable = verilog_expression(element["enable"])
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  "  always @*",
                  f"    if ({enable}) {state} <= {verilog_expression(element['data_in'])};"]
        lines += [f"  assign {pin} = {verilog_expression(function)};" for pin, function in cell.outputs.items()]

    else:
        for pin, function in cell.outputs.items():
            if not function:
                raise TraceError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = read_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def read_module(tokens, position):
    module = Module(tokens[position].lstrip("\\"))
    position += 1
    depth = 0
    while True:
        token = tokens[position]
        position += 1
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            break
        elif token != ",":
            module.ports.append(token.lstrip("\\"))

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def expression_bits(words, declared):
        """Bits of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                bits += constant_bits(word)
                index += 1
                continue
            name = word.lstrip("\\")
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    bits.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            bits += declared(name)
            index += 1
        return bits

    while True:
        token = tokens[position]
        if token == "endmodule":
            return module, position + 1
        words = statement()
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            equals = words.index("=")
            left = expression_bits(words[1:equals], module.bits)
            right = expression_bits(words[equals + 1:], module.bits)
            module.assigns += list(zip(left, right))
        else:
            master, name = keyword.lstrip("\\"), words[1].lstrip("\\")
            connections = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1].lstrip("\\")
                    depth, end = 0, index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connections[pin] = words[index + 3:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append((master, name, {pin: expression_bits(words_, module.bits)
                                                   for pin, words_ in connections.items()}))


# Chain tracing

class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.length = 0
        self.inversions = 0
        self.first = None
        self.last = None


class Netlist:
    """One module's nets, with its cells and blocks, ready for tracing."""

    def __init__(self, module, modules, cells, chains_of):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = defaultdict(list)
        self.pin_net = {}
        self.flops = []
        self.blocks = {}
        self.masters = {}
        for master, name, connections in module.instances:
            self.masters[name] = master
            if master in cells:
                cell = cells[master]
                if cell.state:
                    self.flops.append(name)
                for pin, bits in connections.items():
                    if bits:
                        self.pin_net[(name, pin)] = find(bits[0])
                        if pin not in cell.outputs:
                            self.loads[find(bits[0])].append((name, master, pin))
            elif master in modules:
                block = modules[master]
                self.blocks[name] = (block, chains_of(master))
                for pin, bits in connections.items():
                    for port_bit, bit in zip(block.bits(pin), bits):
                        self.pin_net[(name, port_bit)] = find(bit)
                        if block.directions.get(pin) != "output":
                            self.loads[find(bit)].append((name, master, port_bit))


def scan_pins(cell):
    """The scan input, scan enable and inversion from SI to the output, for a scan flip-flop."""
    if not cell.state or not {"SI", "SE"} <= set(cell.inputs):
        return None
    for output, function in cell.outputs.items():
        values = {pin: 0 for pin in cell.inputs}
        values["SE"] = 1
        seen = []
        for scan_in in (0, 1):
            values["SI"] = scan_in
            state = evaluate(cell.state["next_state"], values)
            variables = {cell.state["names"][0]: state, cell.state["names"][1]: 1 - state}
            seen.append(evaluate(function, variables))
        if seen == [0, 1]:
            return output, 0
        if seen == [1, 0]:
            return output, 1
    raise TraceError(f"{cell.name}: no output follows SI in shift")


def link_kind(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.state or cell.latch or cell.clock_gate:
        return None
    function = next(iter(cell.outputs.values()))
    pin = cell.inputs[0]
    if function is None:
        return None
    values = [evaluate(function, {pin: value}) for value in (0, 1)]
    return {(0, 1): 0, (1, 0): 1}.get(tuple(values))


def trace_module(module, modules, cells, scan_in="scan_in", scan_out="scan_out", cache=None):
    """Every chain of a module, keyed by its scan input bit."""
    cache = {} if cache is None else cache
    if module.name in cache:
        return cache[module.name]

    def chains_of(name):
        block = modules[name]
        if scan_in not in block.directions:
            return {}
        return trace_module(block, modules, cells, scan_in, scan_out, cache)

    netlist = Netlist(module, modules, cells, chains_of)
    outputs = {netlist.find(bit): bit for bit in module.bits(scan_out)}
    chains = {}
    on_chain = {}

    def sinks_from(net, parity, seen):
        """Scan sinks reached from a net through buffers and inverters."""
        found = []
        if net in outputs:
            found.append(("port", outputs[net], parity))
        for instance, master, pin in netlist.loads[net]:
            if master in cells:
                cell = cells[master]
                scan = scan_pins(cell)
                if scan and pin == "SI":
                    found.append(("flop", instance, parity))
                    continue
                kind = link_kind(cell)
                if kind is not None and instance not in seen:
                    seen.add(instance)
                    found += sinks_from(netlist.pin_net.get((instance, next(iter(cell.outputs)))),
                                        parity ^ kind, seen)
            elif instance in netlist.blocks and pin in netlist.blocks[instance][1]:
                found.append(("block", (instance, pin), parity))
        return found

    for bit in module.bits(scan_in):
        chain = Chain(bit)
        net = netlist.find(bit)
        parity = 0
        where = f"input {bit}"
        while True:
            sinks = sinks_from(net, parity, set())
            if not sinks:
                raise TraceError(f"{module.name}: chain from {bit} ends at {where}, which reaches no scan input "
                                 f"or scan output")
            if len(sinks) > 1:
                names = ", ".join(str(sink[1]) for sink in sinks[:4])
                raise TraceError(f"{module.name}: {where} on the chain from {bit} reaches {len(sinks)} scan "
                                 f"inputs ({names})")
            kind, item, parity = sinks[0]
            if kind == "port":
                chain.scan_out = item
                chain.inversions = parity
                break
            if kind == "flop":
                if item in on_chain:
                    raise TraceError(f"{module.name}: {item} is on the chains from {on_chain[item]} and {bit}")
                on_chain[item] = bit
                output, inverts = scan_pins(cells[netlist.masters[item]])
                chain.length += 1
                parity ^= inverts
                chain.first = chain.first or item
                chain.last = item
                net = netlist.pin_net.get((item, output))
                where = f"flip-flop {item}"
            else:
                instance, pin = item
                inner = netlist.blocks[instance][1][pin]
                key = (instance, pin)
                if key in on_chain:
                    raise TraceError(f"{module.name}: {instance}/{pin} is on two chains")
                on_chain[key] = bit
                chain.length += inner.length
                parity ^= inner.inversions
                chain.first = chain.first or f"{instance}/{inner.first}"
                chain.last = f"{instance}/{inner.last}"
                net = netlist.pin_net.get((instance, inner.scan_out))
                where = f"{instance}/{inner.scan_out}"
        chains[bit] = chain

    # Every flip-flop and every block chain is on exactly one chain
    missing = [name for name in netlist.flops if name not in on_chain]
    if missing:
        raise TraceError(f"{module.name}: {len(missing)} flip-flops are on no chain from {scan_in} "
                         f"(first {', '.join(missing[:3])})")
    for instance, (block, inner_chains) in netlist.blocks.items():
        for pin in inner_chains:
            if (instance, pin) not in on_chain:
                raise TraceError(f"{module.name}: chain {instance}/{pin} is on no chain of the level")
    ends = [chain.scan_out for chain in chains.values()]
    if sorted(ends) != sorted(module.bits(scan_out)):
        raise TraceError(f"{module.name}: the chains end at {sorted(ends)}, not once at each {scan_out} bit")
    cache[module.name] = chains
    return chains


# Testbench

BENCH = """\
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{in_high}:0] scan_in = '0;
  wire [{out_high}:0] scan_out;

  logic [{in_high}:0] stimulus [CYCLES];
  logic [{out_high}:0] expected [CYCLES];
  logic [{out_high}:0] care [CYCLES];
  int checked [{out_width}];
  int wrong [{out_width}];

  {top} dut (
{connections}
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  initial begin
    int failures;
    $readmemb("{folder}/stimulus.mem", stimulus);
    $readmemb("{folder}/expected.mem", expected);
    $readmemb("{folder}/care.mem", care);

    // Sample each output, then drive the next bit, between rising edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < {out_width}; k++) begin
        if (care[cycle][k]) begin
          checked[k]++;
          if (scan_out[k] !== expected[cycle][k]) begin
            wrong[k]++;
            if (wrong[k] <= 3)
              $display("cycle %0d: {scan_out}[%0d] is %b, expected %b", cycle, k, scan_out[k], expected[cycle][k]);
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    failures = 0;
    for (int k = 0; k < {out_width}; k++) begin
      $display("CHAIN {scan_out}[%0d] checked %0d wrong %0d", k, checked[k], wrong[k]);
      if (wrong[k] != 0 || checked[k] == 0) failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
"""


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_bench(folder, top, chains, options, extra_cycles):
    in_bits = top.bits(options.scan_in)
    out_bits = top.bits(options.scan_out)
    cycles = max(chain.length for chain in chains.values()) + extra_cycles

    # A different pseudo-random pattern into each chain
    streams = {}
    for bit in in_bits:
        generator = random.Random(f"{top.name}:{bit}")
        streams[bit] = [generator.getrandbits(1) for _ in range(cycles)]

    stimulus, expected, care = [], [], []
    ends = {chain.scan_out: chain for chain in chains.values()}
    for cycle in range(cycles):
        stimulus.append({bit_index(bit): streams[bit][cycle] for bit in in_bits})
        values, mask = {}, {}
        for bit in out_bits:
            chain = ends[bit]
            index = bit_index(bit)
            if cycle >= chain.length:
                values[index] = streams[chain.scan_in][cycle - chain.length] ^ chain.inversions
                mask[index] = 1
            else:
                values[index] = 0
                mask[index] = 0
        expected.append(values)
        care.append(mask)

    def lines(rows, width):
        return "".join("".join(str(row.get(index, 0)) for index in reversed(range(width))) + "\n" for row in rows)

    (folder / "stimulus.mem").write_text(lines(stimulus, len(in_bits)))
    (folder / "expected.mem").write_text(lines(expected, len(out_bits)))
    (folder / "care.mem").write_text(lines(care, len(out_bits)))

    # Shift mode, every other input at 0
    connections = []
    for port in top.ports:
        if port == options.clock:
            signal = "clk"
        elif port in (options.scan_enable, options.test_mode):
            signal = "1'b1"
        elif port == options.scan_in:
            signal = "scan_in"
        elif port == options.scan_out:
            signal = "scan_out"
        elif top.directions.get(port) == "output":
            signal = ""
        else:
            signal = "'0"
        connections.append(f"    .{port}({signal})")
    (folder / "scan_shift_tb.sv").write_text(BENCH.format(
        cycles=cycles, in_high=len(in_bits) - 1, out_high=len(out_bits) - 1, out_width=len(out_bits),
        top=top.name, connections=",\n".join(connections), folder=folder.resolve(), scan_out=options.scan_out))
    return cycles


def prepare(options):
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.txt", "files.f", "scan_shift_tb.sv"):
        (folder / stale).unlink(missing_ok=True)
    for path in [*options.netlist, *options.liberty, *options.model]:
        if not Path(path).is_file():
            raise TraceError(f"missing input {path}")

    modules = read_netlists(options.netlist)
    if options.top not in modules:
        raise TraceError(f"no module {options.top} in {', '.join(options.netlist)}")
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    cells = read_liberty(options.liberty, masters)

    traced = {}
    chains = trace_module(modules[options.top], modules, cells, options.scan_in, options.scan_out, traced)

    # Chains of every level, the blocks' first
    report = []
    for name, module_chains in traced.items():
        for chain in module_chains.values():
            report.append(f"{name} {chain.scan_in} -> {chain.scan_out}: {chain.length} flip-flops, "
                          f"{'inverting' if chain.inversions else 'not inverting'}, from {chain.first} "
                          f"to {chain.last}")

    # Cell models, only of the cells that the netlists use
    used = sorted(master for master in masters if master in cells)
    cell_models = "".join(cell_model(cells[name]) for name in used)
    (folder / "cells.v").write_text("`timescale 1ns / 1ps\n" + cell_models)
    models = {Path(path).stem for path in options.model}
    unknown = sorted(master for master in masters if master not in cells and master not in modules
                     and master not in models)
    if unknown:
        raise TraceError(f"no model of {', '.join(unknown)}")

    cycles = write_bench(folder, modules[options.top], chains, options, options.extra_cycles)
    files = [folder / "cells.v", *options.model, *options.netlist, folder / "scan_shift_tb.sv"]
    (folder / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    report.append(f"{len(chains)} chains of {options.top}, {cycles} shift cycles")
    (folder / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def check(options):
    """The simulator's log must show every chain checked and none wrong."""
    chains = Path(options.out) / "chains.txt"
    log = Path(options.log)
    if not chains.is_file() or not log.is_file():
        print(f"FAIL scan shift: {chains if not chains.is_file() else log} is missing")
        return 1
    expected = int(re.search(r"^(\d+) chains of", chains.read_text(), re.M).group(1))
    text = log.read_text()
    results = re.findall(r"^CHAIN (\S+) checked (\d+) wrong (\d+)", text, re.M)
    for line in re.findall(r"^cycle \d+: .*$", text, re.M)[:8]:
        print(line)
    bad = [name for name, checked, wrong in results if int(wrong) or not int(checked)]
    if len(results) != expected or bad or "SCAN SHIFT PASS" not in text:
        print(f"FAIL scan shift: {len(results)} of {expected} chains reported, wrong at {', '.join(bad) or 'none'}")
        return 1
    bits = sum(int(checked) for _, checked, _ in results)
    print(f"PASS scan shift: {expected} chains, {bits} bits out as shifted in")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--model", nargs="*", default=[], help="models of macros, one module a file")
    step.add_argument("--out", required=True)
    step.add_argument("--extra-cycles", type=int, default=256, help="shift cycles beyond the longest chain")
    step.add_argument("--clock", default="clk")
    step.add_argument("--scan-enable", default="scan_en")
    step.add_argument("--test-mode", default="test_mode")
    step.add_argument("--scan-in", default="scan_in")
    step.add_argument("--scan-out", default="scan_out")
    step = commands.add_parser("check")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    options = parser.parse_args()

    if options.command == "check":
        return check(options)
    try:
        prepare(options)
    except TraceError as error:
        print(f"FAIL scan trace: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

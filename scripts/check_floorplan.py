#!/usr/bin/env python3
"""Floorplan and scan targets of one level, held against its layout."""

import argparse
import fnmatch
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOKEN = re.compile(r'"[^"]*"|#.*|\S+')
PLACEMENT = ("PLACED", "FIXED", "COVER")
ROTATED = ("W", "E", "FW", "FE")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
DEF_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "STYLES", "SCANCHAINS", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS")
NEEDED_SECTIONS = ("DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS")


class InputError(Exception):
    """A file, section or line that a check needs is missing or unreadable."""


# LEF

@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin.use not in ("POWER", "GROUND") and pin.direction == direction]

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def words_of(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    words = []
    with open(path, errors="replace") as handle:
        for line in handle:
            for token in TOKEN.findall(line):
                if token[0] == "#":
                    break
                words.append(token)
    return words


def block_end(words, start, name, path):
    index = start
    while True:
        try:
            index = words.index("END", index)
        except ValueError:
            raise InputError(f"{path}: no END {name}") from None
        if index + 1 < len(words) and words[index + 1] == name:
            return index
        index += 1


def statement_end(words, start, path):
    try:
        return words.index(";", start)
    except ValueError:
        raise InputError(f"{path}: statement '{' '.join(words[start:start + 4])}' has no end") from None


class Library:
    """Masters, sites, routing layers and vias of the LEF files read."""

    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.layers = []
        self.cut_layers = set()
        self.vias = {}

    def read(self, path):
        words = words_of(path)
        try:
            self.read_words(words, path)
        except (ValueError, IndexError):
            raise InputError(f"{path}: unparsed statement") from None

    def read_words(self, words, path):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
                break
            if word in ("MACRO", "LAYER", "VIA", "SITE", "VIARULE", "NONDEFAULTRULE"):
                name = words[index + 1]
                end = block_end(words, index + 2, name, path)
                body = words[index + 2:end]
                if word == "MACRO":
                    self.masters[name] = read_macro(name, body, path)
                elif word == "LAYER":
                    kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
                    if kind == "ROUTING" and name not in self.layers:
                        self.layers.append(name)
                    elif kind == "CUT":
                        self.cut_layers.add(name)
                elif word == "VIA":
                    self.vias[name] = via_layers(body)
                elif word == "SITE" and "SIZE" in body:
                    size = body.index("SIZE")
                    self.sites[name] = (float(body[size + 1]), float(body[size + 3]))
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = block_end(words, index + 1, word, path) + 2
            elif word == "BEGINEXT":
                index = words.index("ENDEXT", index) + 1
            else:
                index = statement_end(words, index, path) + 1

    def master(self, name):
        if name not in self.masters:
            raise InputError(f"master {name} is in no LEF given")
        return self.masters[name]

    def layer_rank(self, name):
        if name not in self.layers:
            raise InputError(f"layer {name} is no routing layer of the LEF")
        return self.layers.index(name)

    def highest(self, names):
        metals = [name for name in names if name not in self.cut_layers]
        return max(metals, key=self.layer_rank) if metals else None


def via_layers(body):
    layers = set()
    for index, word in enumerate(body):
        if word == "LAYER":
            layers.add(body[index + 1])
        elif word == "LAYERS":
            layers.update(body[index + 1:index + 4])
    return layers


def read_macro(name, body, path):
    master = Master(name)
    origin = (0.0, 0.0)
    index = 0
    try:
        while index < len(body):
            word = body[index]
            if word == "PIN":
                pin_name = body[index + 1]
                end = block_end(body, index + 2, pin_name, path)
                master.pins[pin_name] = read_pin(body[index + 2:end])
                index = end + 2
            elif word == "OBS":
                index = body.index("END", index) + 1
            else:
                end = statement_end(body, index, path)
                if word == "CLASS":
                    master.kind = " ".join(body[index + 1:end])
                elif word == "SIZE":
                    master.width = float(body[index + 1])
                    master.height = float(body[index + 3])
                elif word == "ORIGIN":
                    origin = (float(body[index + 1]), float(body[index + 2]))
                index = end + 1
    except (ValueError, IndexError):
        raise InputError(f"{path}: cannot read MACRO {name}") from None
    for pin in master.pins.values():
        pin.rects = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                     for layer, x1, y1, x2, y2 in pin.rects]
    return master


def read_pin(body):
    pin = Pin()
    layer = None
    in_port = False
    index = 0
    while index < len(body):
        word = body[index]
        if word == "PORT":
            in_port = True
            index += 1
        elif word == "END":
            in_port = False
            index += 1
        else:
            end = body.index(";", index)
            if word == "DIRECTION":
                pin.direction = body[index + 1]
            elif word == "USE":
                pin.use = body[index + 1]
            elif in_port and word == "LAYER":
                layer = body[index + 1]
            elif in_port and word == "RECT":
                numbers = [float(value) for value in body[index + 1:end] if value != "MASK"][-4:]
                pin.rects.append((layer, *numbers))
            index = end + 1
    return pin


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Port:
    name: str
    net: str = ""
    direction: str = "INPUT"
    use: str = "SIGNAL"
    special: bool = False
    layer: str = ""
    box: tuple = None


@dataclass
class Net:
    name: str
    terms: list = field(default_factory=list)
    ports: list = field(default_factory=list)


def statements(path):
    """DEF statements, each a list of words up to its semicolon, or END and a name."""
    current = []
    with open(path, errors="replace") as handle:
        for line in handle:
            for token in TOKEN.findall(line):
                if token[0] == "#":
                    break
                if current == ["END"]:
                    yield ["END", token]
                    current = []
                    continue
                current.append(token)
                if token == ";":
                    yield current
                    current = []
    if current:
        yield current


def place_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Layout:
    """The parts of a DEF that the targets need."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.sections = set()
        self.ended = False
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.term_net = {}
        self.signal_layers = set()
        self.supply_layers = set()
        self.routed_nets = 0
        self.def_vias = {}
        self.read()

    def need(self, section):
        if section not in self.sections:
            raise InputError(f"{self.path} has no {section} section")

    def um(self, value):
        return value / self.dbu

    def read(self):
        if not self.path.is_file():
            raise InputError(f"{self.path} is missing")
        section = None
        for words in statements(self.path):
            head = words[0]
            if head == "END":
                if words[1] == "DESIGN":
                    self.ended = True
                    break
                if words[1] != section:
                    raise InputError(f"{self.path}: END {words[1]} inside {section or 'no section'}")
                section = None
                continue
            if words[-1] != ";":
                raise InputError(f"{self.path}: statement '{' '.join(words[:4])}' has no end")
            if section:
                if section != "PROPERTYDEFINITIONS":
                    if head != "-":
                        raise InputError(f"{self.path}: unparsed line in {section}: {' '.join(words[:6])}")
                    self.read_item(section, words[1:-1])
                continue
            if head in DEF_SECTIONS:
                section = head
                self.sections.add(head)
            elif head == "UNITS":
                try:
                    self.dbu = int(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{self.path}: unparsed UNITS statement") from None
            elif head == "DIEAREA":
                self.sections.add(head)
                self.die = box_of(self.points(words))
            elif head == "ROW":
                self.sections.add(head)
                self.rows.append(self.read_row(words))
        if section:
            raise InputError(f"{self.path} ends inside {section}")
        if not self.dbu:
            raise InputError(f"{self.path} has no UNITS DISTANCE MICRONS")

    def points(self, words):
        values = []
        try:
            for index, word in enumerate(words):
                if word == "(":
                    values.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise InputError(f"{self.path}: unparsed points in '{' '.join(words[:8])}'") from None
        return values

    def read_row(self, words):
        try:
            site_width, site_height = self.library.sites[words[2]]
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
        except (KeyError, IndexError, ValueError):
            raise InputError(f"{self.path}: unparsed ROW {' '.join(words[:4])}") from None
        width = count_x * step_x if count_x > 1 else round(site_width * self.dbu)
        height = count_y * step_y if count_y > 1 else round(site_height * self.dbu)
        return (x, y, x + width, y + height)

    def read_item(self, section, words):
        try:
            if section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_port(words)
            elif section in ("NETS", "SPECIALNETS"):
                self.read_net(words, section == "SPECIALNETS")
            elif section == "VIAS":
                self.def_vias[words[0]] = {words[index + 1] for index, word in enumerate(words)
                                           if word in ("RECT", "POLYGON")} | via_layers(words)
        except (IndexError, ValueError):
            raise InputError(f"{self.path}: unparsed {section} entry {words[0] if words else ''}") from None

    def read_component(self, words):
        component = Component(words[0], words[1])
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] in PLACEMENT:
                component.status = words[index + 1]
                component.x, component.y = int(words[index + 3]), int(words[index + 4])
                component.orient = words[index + 6]
                if component.orient not in ORIENTATIONS:
                    raise ValueError(component.orient)
                break
        self.components[component.name] = component

    def read_port(self, words):
        port = Port(words[0])
        shape = None
        location = None
        index = 1
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "NET":
                port.net = words[index + 2]
            elif key == "DIRECTION":
                port.direction = words[index + 2]
            elif key == "USE":
                port.use = words[index + 2]
            elif key == "SPECIAL":
                port.special = True
            elif key == "LAYER" and shape is None:
                port.layer = words[index + 2]
                following = words.index("+", index + 1) if "+" in words[index + 1:] else len(words)
                shape = self.points(words[index:following])[:2]
            elif key in PLACEMENT and location is None:
                location = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                if location[2] not in ORIENTATIONS:
                    raise ValueError(location[2])
            index += 2
        if shape and location:
            x, y, orient = location
            port.box = box_of([(x + dx, y + dy) for dx, dy in (turn_point(*point, orient) for point in shape)])
        self.ports[port.name] = port

    def read_net(self, words, special):
        net = Net(words[0])
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            owner, pin = words[index + 1], words[index + 2]
            if owner == "PIN":
                net.ports.append(pin)
            elif owner != "*":
                net.terms.append((owner, pin))
            index = close + 1
        layers = self.route_layers(words[index:])
        if special:
            self.supply_layers |= layers
            return
        if layers:
            self.routed_nets += 1
            self.signal_layers |= layers
        self.nets[net.name] = net
        for term in net.terms:
            self.term_net[term] = net.name

    def route_layers(self, words):
        """Routing layers of a net's wires and vias."""
        layers = set()
        after_point = False
        index = 0
        while index < len(words):
            word = words[index]
            previous = words[index - 1] if index else ""
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layers.add(words[index + 1])
                index += 2
                after_point = False
                continue
            if previous == "+" and word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
                index += 2
                continue
            if previous == "+" and word == "SHIELD":
                layers.add(words[index + 2])
                index += 3
                continue
            if word == ")":
                after_point = True
            elif word == "MASK":
                index += 2
                continue
            elif word in ("(", "+", "RECT", "VIRTUAL"):
                after_point = False
            elif after_point:
                layers |= self.via(word)
                after_point = False
            index += 1
        for layer in layers:
            if layer not in self.library.cut_layers:
                self.library.layer_rank(layer)
        return layers

    def via(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        if name in self.library.vias:
            return self.library.vias[name]
        raise InputError(f"{self.path}: via {name} is defined neither in the DEF nor in the LEF")

    def box(self, component):
        master = self.library.master(component.master)
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        if component.orient in ROTATED:
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def pin_box(self, component, pin):
        """Box of a master pin's shapes, where the component stands."""
        master = self.library.master(component.master)
        width, height = master.width * self.dbu, master.height * self.dbu
        points = []
        for _, x1, y1, x2, y2 in master.pins[pin].rects:
            for x, y in ((x1, y1), (x2, y2)):
                placed = place_point(x * self.dbu, y * self.dbu, width, height, component.orient)
                points.append((component.x + placed[0], component.y + placed[1]))
        return box_of(points)

    def edges(self, box):
        self.need_die()
        found = set()
        if box[3] >= self.die[3]:
            found.add("north")
        if box[1] <= self.die[1]:
            found.add("south")
        if box[0] <= self.die[0]:
            found.add("west")
        if box[2] >= self.die[2]:
            found.add("east")
        return found

    def need_die(self):
        self.need("DIEAREA")
        return self.die

    def core(self):
        self.need("ROW")
        return box_of([corner for row in self.rows for corner in (row[:2], row[2:])])


# Settings

def read_settings(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    values = {}
    text = path.read_text().replace("\\\n", " ")
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(?::=|\?=|=)\s*(.*)$")
    for line in text.splitlines():
        match = pattern.match(line.split("#", 1)[0].strip())
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def setting(settings, name, path):
    if name not in settings:
        raise InputError(f"{path} does not set {name}")
    value = settings[name]
    if "$" in value:
        raise InputError(f"{name} in {path} is not a plain value: {value}")
    return value


def numbers(settings, name, path, count):
    words = setting(settings, name, path).split()
    try:
        values = [float(word) for word in words]
    except ValueError:
        raise InputError(f"{name} in {path} is not a list of numbers") from None
    if len(values) != count:
        raise InputError(f"{name} in {path} holds {len(values)} numbers, not {count}")
    return values


# Checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Checker:
    def __init__(self, targets, layout, library, settings, settings_path, stage, pin_order):
        self.targets = targets
        self.layout = layout
        self.library = library
        self.settings = settings
        self.settings_path = settings_path
        self.stage = stage
        self.pin_order = pin_order
        self.flop_pattern = re.compile(targets["flip_flops"])

    # Helpers
    def placed_components(self):
        self.layout.need("COMPONENTS")
        return [component for component in self.layout.components.values() if component.status in PLACEMENT]

    def blocks(self, master_name):
        return sorted((component for component in self.placed_components() if component.master == master_name),
                      key=lambda component: (component.x, component.y))

    def cells(self):
        return [component for component in self.placed_components()
                if not self.library.master(component.master).is_block]

    def microns(self, value):
        return f"{self.layout.um(value):.3f}"

    # Sections and placement
    def check_sections(self, report):
        missing = [name for name in NEEDED_SECTIONS if name not in self.layout.sections]
        if not self.layout.ended:
            missing.append("END DESIGN")
        present = [name for name in NEEDED_SECTIONS + ("SPECIALNETS",) if name in self.layout.sections]
        report.item("DEF sections", not missing,
                    f"missing {', '.join(missing)}" if missing else f"{', '.join(present)} present")

    def check_placement(self, report):
        self.layout.need("COMPONENTS")
        components = self.layout.components.values()
        unknown = {component.master for component in components if component.master not in self.library.masters}
        unplaced = [component.name for component in components if component.status not in PLACEMENT]
        ok = not unknown and not unplaced and components
        figure = f"{len(components)} components, {len(unplaced)} unplaced"
        if unknown:
            figure += f", masters in no LEF: {listed(unknown)}"
        if unplaced:
            figure += f" ({listed(unplaced)})"
        report.item("placement", bool(ok), figure)

    # Outline and settings
    def check_outline(self, report, target):
        die = self.layout.need_die()
        width, height = self.layout.um(die[2] - die[0]), self.layout.um(die[3] - die[1])
        long_side = "vertical" if height > width else "horizontal"
        ratio = max(width, height) / min(width, height)
        ok = abs(ratio - target["ratio"]) <= target["tolerance"] + 1e-9 and long_side == target["long_side"]
        shape = "taller than wide" if long_side == "vertical" else "wider than tall"
        report.item("outline", ok, f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1, {shape} "
                    f"(target {target['ratio']} +/- {target['tolerance']}, long side {target['long_side']})")

        if "die_setting" in target:
            die_set = numbers(self.settings, target["die_setting"], self.settings_path, 4)
            layout_die = [self.layout.um(value) for value in die]
            ok = all(abs(a - b) < 0.0015 for a, b in zip(die_set, layout_die))
            report.item("die against the settings", ok, f"DEF {' '.join(f'{v:.3f}' for v in layout_die)}, "
                        f"{target['die_setting']} {' '.join(f'{v:.3f}' for v in die_set)}")
        if "core_setting" in target:
            core_set = numbers(self.settings, target["core_setting"], self.settings_path, 4)
            rows = [self.layout.um(value) for value in self.layout.core()]
            ok = all(abs(a - b) < 0.0015 for a, b in zip(core_set, rows))
            report.item("core against the settings", ok, f"rows span {' '.join(f'{v:.3f}' for v in rows)}, "
                        f"{target['core_setting']} {' '.join(f'{v:.3f}' for v in core_set)}")

    def core_area(self):
        core_name = self.targets["outline"].get("core_setting")
        if core_name:
            x1, y1, x2, y2 = numbers(self.settings, core_name, self.settings_path, 4)
            return (x2 - x1) * (y2 - y1)
        core = self.layout.core()
        return self.layout.um(core[2] - core[0]) * self.layout.um(core[3] - core[1])

    def check_utilization(self, report, target):
        used = 0.0
        for component in self.placed_components():
            master = self.library.master(component.master)
            if master.kind == "CORE SPACER":
                continue
            used += master.width * master.height
        core = self.core_area()
        percent = 100.0 * used / core
        if self.stage == "routed":
            low = target["routed_pct"] - target["routed_band_pct"]
            high = target["routed_pct"] + target["routed_band_pct"]
            limit = f"routed, {low:g} to {high:g}%"
            ok = low <= percent <= high
        else:
            limit = f"placed, at most {target['placed_max_pct']:g}%"
            ok = percent <= target["placed_max_pct"]
        report.item("utilization", ok, f"{percent:.1f}% ({used:.0f} of {core:.0f} um2; {limit})")

    # Macros and slices
    def check_macros(self, report, target):
        macros = self.blocks(target["master"])
        all_of_master = [c for c in self.layout.components.values() if c.master == target["master"]]
        ok = len(all_of_master) == target["count"] and len(macros) == target["count"]
        report.item("macros", ok, f"{len(macros)} placed of {len(all_of_master)} {target['master']} "
                    f"(target {target['count']})")
        if not macros:
            return

        # Stacks by column, west first
        core = self.layout.core()
        tolerance = round(target["tolerance"] * self.layout.dbu)
        columns = {}
        for macro in macros:
            columns.setdefault(macro.x, []).append(macro)
        stacks = [sorted(columns[x], key=lambda macro: macro.y) for x in sorted(columns)]
        problems = []
        wanted_stacks = target["count"] // target["per_stack"]
        if len(stacks) != wanted_stacks or any(len(stack) != target["per_stack"] for stack in stacks):
            problems.append(f"stacks of {', '.join(str(len(stack)) for stack in stacks)}")
        for stack in stacks:
            boxes = [self.layout.box(macro) for macro in stack]
            if boxes[0][1] - core[1] > tolerance or boxes[0][1] < core[1]:
                problems.append(f"{stack[0].name} stands {self.microns(boxes[0][1] - core[1])} um off the south edge")
            for lower, upper in zip(boxes, boxes[1:]):
                if upper[1] - lower[3] > tolerance or upper[1] < lower[3]:
                    problems.append(f"a gap of {self.microns(upper[1] - lower[3])} um within a stack")
        if len(stacks) == 2:
            west_gap = self.layout.box(stacks[0][0])[0] - core[0]
            east_gap = core[2] - self.layout.box(stacks[-1][0])[2]
            if not 0 <= west_gap <= tolerance:
                problems.append(f"west stack {self.microns(west_gap)} um from the core's west edge")
            if not 0 <= east_gap <= tolerance:
                problems.append(f"east stack {self.microns(east_gap)} um from the core's east edge")
        places = "; ".join(f"x {self.microns(stack[0].x)}: y {', '.join(self.microns(macro.y) for macro in stack)}"
                           for stack in stacks)
        report.item("macro stacks", not problems, "; ".join(problems) if problems else
                    f"{len(stacks)} stacks of {target['per_stack']} on the south edge, flush west and east ({places})")

        # Each macro's signal pins face the middle
        middle = (core[0] + core[2]) / 2
        for macro in macros:
            master = self.library.master(macro.master)
            pins = [name for name in master.signal_pins("INPUT") + master.signal_pins("OUTPUT")
                    if master.pins[name].rects]
            if not pins:
                raise InputError(f"the LEF of {master.name} gives no signal pin shapes")
            boxes = [self.layout.pin_box(macro, pin) for pin in pins]
            box = self.layout.box(macro)
            if all(abs(pin[2] - box[2]) <= 1 for pin in boxes):
                facing = "east"
            elif all(abs(pin[0] - box[0]) <= 1 for pin in boxes):
                facing = "west"
            else:
                facing = "neither east nor west"
            wanted = "east" if (box[0] + box[2]) / 2 < middle else "west"
            report.item(f"macro {macro.name}", facing == wanted,
                        f"{ORIENTATIONS[macro.orient]} at ({self.microns(macro.x)}, {self.microns(macro.y)}), "
                        f"pins face {facing} "
                        f"(toward the middle: {wanted})")

    def check_halo(self, report, target, master_name):
        halo_x, halo_y = numbers(self.settings, target["setting"], self.settings_path, 2)
        grow_x, grow_y = round(halo_x * self.layout.dbu), round(halo_y * self.layout.dbu)
        inside = []
        blocks = self.blocks(master_name)
        if not blocks:
            raise InputError(f"no placed {master_name} to hold the halo around")
        cells = [(component, self.layout.box(component)) for component in self.cells()]
        for block in blocks:
            box = self.layout.box(block)
            keep_out = (box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y)
            inside += [component.name for component, cell in cells if overlaps(cell, keep_out)]
        report.item("halos", not inside, f"{counted(len(inside), 'standard cell')} within {halo_x:g} x {halo_y:g} um "
                    f"({target['setting']}) of {len(blocks)} {master_name}" + (f": {listed(inside)}" if inside else ""))

    def check_slices(self, report, target):
        slices = self.blocks(target["master"])
        names = {component.name for component in slices}
        wanted = {target["names"].format(index) for index in range(target["count"])}
        orients = {ORIENTATIONS[component.orient] for component in slices}
        rows = {}
        for component in slices:
            rows.setdefault(component.y, []).append(component)
        per_row = target["count"] // target["rows"]
        ok = (names == wanted and orients <= {target["orientation"]} and len(rows) == target["rows"]
              and all(len(row) == per_row for row in rows.values()))
        figure = f"{len(slices)} {target['master']} in {len(rows)} rows of " \
                 f"{', '.join(str(len(rows[y])) for y in sorted(rows))}, orientation {', '.join(sorted(orients))}"
        if names != wanted:
            figure += f"; missing {listed(wanted - names) or 'none'}, unexpected {listed(names - wanted) or 'none'}"
        report.item("slices", ok, figure)
        if not slices:
            return

        # Channels between neighbours
        boxes = [self.layout.box(component) for component in slices]
        widths = []
        for y in sorted(rows):
            row = sorted(self.layout.box(component) for component in rows[y])
            widths += [("between columns", right[0] - left[2]) for left, right in zip(row, row[1:])]
        for lower in boxes:
            above = [box for box in boxes if box[1] >= lower[3] and box[0] < lower[2] and lower[0] < box[2]]
            if above:
                widths.append(("between rows", min(box[1] for box in above) - lower[3]))
        limit = round(target["channel_max"] * self.layout.dbu)
        wide = [width for _, width in widths if width > limit or width < 0]
        column_cells = []
        for y in sorted(rows):
            row = sorted(self.layout.box(component) for component in rows[y])
            for left, right in zip(row, row[1:]):
                channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
                column_cells += [c.name for c in self.cells() if overlaps(self.layout.box(c), channel)]
        figures = {}
        for kind, width in widths:
            figures[kind] = max(figures.get(kind, width), width)
        report.item("channels", not wide and not column_cells,
                    ", ".join(f"widest {kind} {self.microns(width)} um" for kind, width in figures.items())
                    + f" (at most {target['channel_max']:g} um), {len(column_cells)} cells between columns"
                    + (f": {listed(column_cells)}" if column_cells else ""))

    def check_regions(self, report, target):
        slices = self.blocks(self.targets["slices"]["master"])
        if not slices:
            raise InputError("no placed slices to find the strip and column by")
        boxes = [self.layout.box(component) for component in slices]
        strip_south = max(box[3] for box in boxes)
        column_east = min(box[0] for box in boxes)
        core = self.layout.core()
        strip = column = 0
        inside = []
        for component in self.cells():
            cell = self.layout.box(component)
            if cell[1] >= strip_south:
                strip += 1
            if cell[2] <= column_east and cell[3] <= strip_south:
                column += 1
            if any(overlaps(cell, box) for box in boxes):
                inside.append(component.name)
        report.item("north strip", strip > 0,
                    f"{counted(strip, 'top cell')}, {self.microns(core[3] - strip_south)} um high")
        report.item("west column", column > 0,
                    f"{counted(column, 'top cell')}, {self.microns(column_east - core[0])} um wide")
        report.item("slice areas", not inside, f"{counted(len(inside), 'top cell')} inside a slice"
                    + (f": {listed(inside)}" if inside else ""))

    # Pins
    def signal_ports(self):
        self.layout.need("PINS")
        return [port for port in self.layout.ports.values()
                if not port.special and port.use not in ("POWER", "GROUND")]

    def check_pin_group(self, report, name, ports, edge, layer):
        unplaced = [port.name for port in ports if port.box is None]
        off_edge = [port.name for port in ports if port.box is not None and edge not in self.layout.edges(port.box)]
        report.item(f"{name} on the {edge} edge", not unplaced and not off_edge and ports,
                    f"{len(ports) - len(unplaced) - len(off_edge)} of {len(ports)}"
                    + (f"; elsewhere: {listed(off_edge)}" if off_edge else "")
                    + (f"; unplaced: {listed(unplaced)}" if unplaced else ""))
        wrong = [port.name for port in ports if port.layer != layer]
        layers = sorted({port.layer or "none" for port in ports})
        report.item(f"{name} layer", not wrong and ports, f"{', '.join(layers)} (target {layer})"
                    + (f"; not on {layer}: {listed(wrong)}" if wrong else ""))

    def check_slice_pins(self, report, target):
        ports = self.signal_ports()
        self.check_pin_group(report, "signal pins", ports, target["edge"], target["layer"])
        die = self.layout.need_die()
        middle = (die[0] + die[2]) / 2
        corner = [port for port in ports if matches(port.name, target["west_half"])]
        east = [port.name for port in corner if port.box is None or (port.box[0] + port.box[2]) / 2 >= middle]
        report.item("clock, reset and scan pins", corner and not east,
                    f"{len(corner) - len(east)} of {len(corner)} in the west half"
                    + (f"; east of the middle: {listed(east)}" if east else ""))

    def check_top_pins(self, report, target):
        ports = self.signal_ports()
        north = [port for port in ports if matches(port.name, target["north"])]
        west = [port for port in ports if matches(port.name, target["west"]) and port not in north]
        loose = [port.name for port in ports if port not in north and port not in west]
        report.item("pin groups", not loose, f"{len(north)} north, {len(west)} west"
                    + (f", in no group: {listed(loose)}" if loose else ""))
        self.check_pin_group(report, "north pins", north, "north", target["north_layer"])
        self.check_pin_group(report, "west pins", west, "west", target["west_layer"])

        # Pin order file against the north edge, west to east
        order = self.pin_order or ROOT / target["north_order"]
        if not order.is_file():
            raise InputError(f"{order} is missing")
        wanted = [line.strip() for line in order.read_text().splitlines()
                  if line.strip() and not line.strip().startswith("#")]
        placed = [port.name for port in sorted((p for p in north if p.box is not None),
                                               key=lambda p: (p.box[0] + p.box[2]) / 2)]
        missing = set(placed) - set(wanted)
        extra = set(wanted) - set(placed)
        twice = {name for name in wanted if wanted.count(name) > 1}
        problems = []
        if missing or extra or twice:
            problems.append(f"not in the file: {listed(missing) or 'none'}; in the file only: "
                            f"{listed(extra) or 'none'}; twice: {listed(twice) or 'none'}")
        else:
            for index, (expected, found) in enumerate(zip(wanted, placed)):
                if expected != found:
                    problems.append(f"position {index + 1} holds {found}, the file has {expected}")
                    break
        report.item("north pin order", not problems, "; ".join(problems) if problems else
                    f"{len(placed)} pins in the order of {order.name}")

    # Layers
    def check_layers(self, report, target):
        limit = target["signal_max"]
        configured = setting(self.settings, target["setting"], self.settings_path)
        ok = self.library.layer_rank(configured) <= self.library.layer_rank(limit)
        report.item("routing layer setting", ok, f"{target['setting']} = {configured} (at most {limit})")

        # Both flows build the grid at the floorplan, so a layout without it is incomplete
        self.layout.need("SPECIALNETS")
        supply_top = self.library.highest(self.layout.supply_layers)
        supply_max = self.library.layer_rank(target["supply_max"])
        ok = supply_top is not None and self.library.layer_rank(supply_top) <= supply_max
        report.item("supply wires", ok, f"top layer {supply_top or 'none'} (at most {target['supply_max']})")
        if self.stage == "routed":
            signal_top = self.library.highest(self.layout.signal_layers)
            ok = signal_top is not None and self.library.layer_rank(signal_top) <= self.library.layer_rank(limit)
            report.item("signal wires", ok, f"{counted(self.layout.routed_nets, 'routed net')}, top layer "
                        f"{signal_top or 'none'} (at most {limit})")

    # Scan
    def is_flop(self, master):
        return bool(self.flop_pattern.match(master.name))

    def buffer_output(self, master):
        if master.is_block or self.is_flop(master):
            return None
        inputs, outputs = master.signal_pins("INPUT"), master.signal_pins("OUTPUT")
        return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def links(self, nets, target):
        """Scan inputs, block chain inputs and chain ends that the nets reach through buffers."""
        found = []
        seen = set()
        pending = list(nets)
        through = target.get("through_master")
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            net = self.layout.nets[name]
            for owner, pin in net.terms:
                if owner not in self.layout.components:
                    raise InputError(f"net {name} names {owner}, which is no component")
                master = self.library.master(self.layout.components[owner].master)
                if pin not in master.pins:
                    raise InputError(f"net {name} names pin {pin} of {owner}, which {master.name} lacks")
                if master.pins[pin].direction != "INPUT":
                    continue
                if self.is_flop(master) and pin == "SI":
                    found.append(("flop", owner, pin))
                elif master.name == through and pin.startswith(target["input"] + "["):
                    found.append(("block", owner, pin))
                else:
                    output = self.buffer_output(master)
                    if output and (owner, output) in self.layout.term_net:
                        pending.append(self.layout.term_net[(owner, output)])
            for port_name in net.ports:
                port = self.layout.ports.get(port_name)
                if port and port.direction == "OUTPUT" and port_name.startswith(target["output"] + "["):
                    found.append(("port", port_name, ""))
        return sorted(set(found))

    def trace(self, chain, target, owners):
        """Follows one chain from its scan input. Returns flops, blocks passed and a fault or None."""
        start = f"{target['input']}[{chain}]"
        end = f"{target['output']}[{chain}]"
        port = self.layout.ports.get(start)
        if port is None or not port.net or port.net not in self.layout.nets:
            return [], [], f"{start} has no net"
        flops, passed = [], []
        nets = [port.net]
        last = start
        while True:
            found = self.links(nets, target)
            if not found:
                return flops, passed, f"breaks after {last}: its output reaches no scan input"
            if len(found) > 1:
                return flops, passed, f"forks after {last} to {listed(f'{o} {p}'.strip() for _, o, p in found)}"
            kind, owner, pin = found[0]
            if kind == "port":
                if owner != end:
                    return flops, passed, f"ends at {owner}, not {end}"
                return flops, passed, None
            if kind == "block":
                passed.append((f"{owner} {pin}", len(flops)))
                output_pin = target["output"] + pin[len(target["input"]):]
                net = self.layout.term_net.get((owner, output_pin))
                if net is None:
                    return flops, passed, f"{owner} {output_pin} drives no net"
                nets = [net]
                last = f"{owner} {output_pin}"
                continue
            if owner in owners:
                return flops, passed, f"meets {owner} a second time (chain {owners[owner]})"
            owners[owner] = chain
            flops.append(owner)
            master = self.library.master(self.layout.components[owner].master)
            nets = [self.layout.term_net[(owner, out)] for out in master.signal_pins("OUTPUT")
                    if (owner, out) in self.layout.term_net]
            last = owner
            if not nets:
                return flops, passed, f"breaks at {owner}: no output net"

    def check_scan(self, report, target):
        self.layout.need("NETS")
        inputs = [name for name in self.layout.ports if re.fullmatch(re.escape(target["input"]) + r"\[\d+\]", name)]
        report.item("scan chains", len(inputs) == target["chains"],
                    f"{len(inputs)} {target['input']} ports (target {target['chains']})")
        owners = {}
        lengths = []
        for chain in range(target["chains"]):
            flops, passed, fault = self.trace(chain, target, owners)
            lengths.append(len(flops))
            if "through_master" in target and fault is None:
                block = target["through_names"].format(chain // target["through_chains"])
                expected = f"{block} {target['input']}[{chain % target['through_chains']}]"
                if [pin for pin, _ in passed] != [expected]:
                    fault = f"passes {', '.join(pin for pin, _ in passed) or 'no slice'}, not {expected}"
            route = [f"{target['input']}[{chain}]"]
            taken = 0
            for pin, count in passed:
                route += [counted(count - taken, "flip-flop"), pin]
                taken = count
            route += [counted(len(flops) - taken, "flip-flop"), f"{target['output']}[{chain}]"]
            report.item(f"scan chain {chain}", fault is None, fault if fault else " -> ".join(route))

        flops = {component.name for component in self.placed_components()
                 if self.is_flop(self.library.master(component.master))}
        off = flops - set(owners)
        report.item("flip-flops on a chain", not off and flops,
                    f"{len(flops) - len(off)} of {len(flops)} on exactly one chain"
                    + (f"; on none: {listed(off)}" if off else ""))

        if "balance_pct" in target and lengths:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
            report.item("scan balance", spread <= target["balance_pct"] and min(lengths) > 0,
                        f"{min(lengths)} to {max(lengths)} flip-flops, {spread:.2f}% apart "
                        f"(at most {target['balance_pct']:g}%)")

    # All targets of the level
    def run(self, report):
        steps = [("DEF sections", self.check_sections, None), ("placement", self.check_placement, None)]
        targets = self.targets
        steps.append(("outline", self.check_outline, targets["outline"]))
        if "utilization" in targets:
            steps.append(("utilization", self.check_utilization, targets["utilization"]))
        if "macros" in targets:
            steps.append(("macros", self.check_macros, targets["macros"]))
            steps.append(("halos", lambda r, t: self.check_halo(r, t, targets["macros"]["master"]), targets["halo"]))
        if "slices" in targets:
            steps.append(("slices", self.check_slices, targets["slices"]))
            steps.append(("halos", lambda r, t: self.check_halo(r, t, targets["slices"]["master"]), targets["halo"]))
        if "regions" in targets:
            steps.append(("regions", self.check_regions, targets["regions"]))
        if "edge" in targets["pins"]:
            steps.append(("pins", self.check_slice_pins, targets["pins"]))
        else:
            steps.append(("pins", self.check_top_pins, targets["pins"]))
        steps.append(("layers", self.check_layers, targets["layers"]))
        steps.append(("scan", self.check_scan, targets["scan"]))
        for name, step, target in steps:
            try:
                if target is None:
                    step(report)
                else:
                    step(report, target)
            except InputError as error:
                report.item(name, False, f"cannot check: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level in the targets file, such as fpk_slice")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology, cell and block LEFs")
    parser.add_argument("--targets", type=Path, default=ROOT / "flow" / "targets.toml")
    parser.add_argument("--settings", type=Path, help="layout settings, by default the targets file's")
    parser.add_argument("--pin-order", type=Path, help="north pin order, by default the targets file's")
    parser.add_argument("--stage", choices=("auto", "placed", "routed"), default="auto",
                        help="routed if the DEF holds signal wires, unless given")
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)[args.level]
        library = Library()
        for path in args.lef:
            library.read(path)
        settings_path = args.settings or ROOT / targets["settings"]
        settings = read_settings(settings_path)
        layout = Layout(args.def_path, library)
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        report.item("inputs", False, f"cannot read: {error}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    stage = args.stage
    if stage == "auto":
        stage = "routed" if layout.routed_nets else "placed"
    print(f"{args.level}: {args.def_path}, {stage} layout, {counted(layout.routed_nets, 'net')} with wires")
    if stage == "routed" and not layout.routed_nets:
        report.item("stage", False, "a routed layout was asked for, but the DEF holds no signal wires")

    Checker(targets, layout, library, settings, settings_path, stage, args.pin_order).run(report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

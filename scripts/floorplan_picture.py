#!/usr/bin/env python3
"""Floorplan picture of one level, drawn from its final DEF and LEF sizes.

make pictures (scripts/pictures.mk) writes doc/images/fpk_slice.png and
doc/images/fpk_top.png with this script.
"""

import argparse
import sys
import zlib
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES")
PLACEMENT = ("PLACED", "FIXED", "COVER")
WIRE_START = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
EDGES = ("north", "west", "south", "east")

# DEF orientation as quarter turns, after a mirror at the x axis
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}

# Colours
ROWS = 0xc5e3b5
PARTITION = (0xe4e9f5, 0x26357a)
MACRO = (0xf0ad3c, 0x8a5a00)
DIE = 0x000000
STRAPS = (0x1e5bc6, 0xd0342c, 0x1f8f8f)
PINS = {"north": 0x00838f, "west": 0xc2185b, "south": 0x5d4037, "east": 0x33691e}
TEXT = 0x202020
MARKS = ((0xffeb3b, 0xb00020), (0x00e5ff, 0x1a237e), (0xe040fb, 0x4a148c))
# Marked cells are a few um across, so they are drawn as squares of this side
MARK_UM = 3.0

# Drawing order, lowest first
ROWS_DEPTH, PARTITION_DEPTH, MACRO_DEPTH, STRAP_DEPTH, DIE_DEPTH, PIN_DEPTH, TEXT_DEPTH = range(7)

# Sizes in pixels
MARGIN = 14
TICK = 9
SWATCH = (20, 11)
SWATCH_GAP = 6
LEGEND_GAP = 22

# KLayout's default fonts, by size setting: character width and line pitch
FONTS = {0: (9, 20), 1: (9, 20), 2: (11, 23), 3: (13, 26), 4: (17, 32)}


class InputError(Exception):
    """A file or a section that the picture needs is missing."""


# LEF

def read_sizes(paths):
    """Size and origin of every MACRO in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        macro = None
        origin = (0.0, 0.0)
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    origin = (0.0, 0.0)
                elif macro and words[0] == "ORIGIN":
                    origin = (-float(words[1]), -float(words[2]))
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]), origin)
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes


# DEF

def statements(path, last_section):
    """Section and tokens of each DEF statement, up to the section named last."""
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if not tokens and section is None and words[0] in SECTIONS:
                if words[0] == last_section:
                    return
                section = words[0]
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def points(tokens, start):
    """Points in parentheses from tokens[start], with '*' repeating the last value."""
    result = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        last = result[-1] if result else (0, 0)
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        result.append((x, y))
        index = close + 1
    return result, index


def placement(tokens):
    """Point and orientation of a component or pin statement."""
    for index, token in enumerate(tokens):
        if token in PLACEMENT and tokens[index - 1] == "+":
            (point,), after = points(tokens, index + 1)
            return point, tokens[after]
    return None, None


def wires(tokens):
    """Layer, width, shape and points of each wire of a special net statement."""
    index = 0
    while index < len(tokens):
        if tokens[index] not in WIRE_START or index + 2 >= len(tokens) or not tokens[index + 2].isdigit():
            index += 1
            continue
        layer, width = tokens[index + 1], int(tokens[index + 2])
        index += 3
        shape = ""
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        path, index = points(tokens, index)
        yield layer, width, shape, path


def transform(orientation, point):
    rotation, mirror = ORIENTATIONS[orientation]
    return db.Trans(rotation, mirror, db.Vector(*point))


class Design:
    """The parts of a DEF that the floorplan picture shows."""

    def __init__(self, path, sizes, strap_layers=(), last_section="NETS", marks=()):
        self.name = ""
        self.marked = []
        self.units = 1000
        self.die = None
        self.blocks = []
        self.pins = []
        self.straps = []
        rows = []
        for section, tokens in statements(path, last_section):
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DESIGN":
                    self.name = tokens[1]
                elif tokens[0] == "UNITS":
                    self.units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    corners, _ = points(tokens, 1)
                    if len(corners) == 2:
                        corners = [corners[0], (corners[1][0], corners[0][1]), corners[1], (corners[0][0], corners[1][1])]
                    self.die = db.Polygon([db.Point(x, y) for x, y in corners])
                elif tokens[0] == "ROW":
                    rows.append([int(token) for token in (tokens[3], tokens[4], tokens[7], tokens[9], tokens[11], tokens[12])])
            elif section == "COMPONENTS" and tokens[0] == "-" and tokens[2] in sizes:
                point, orientation = placement(tokens)
                if point is not None:
                    self.blocks.append((tokens[1], tokens[2], point, orientation))
            elif section == "COMPONENTS" and tokens[0] == "-":
                name = tokens[1].replace("\\", "")
                for prefix, label in marks:
                    if name.startswith(prefix):
                        point, _ = placement(tokens)
                        if point is None:
                            raise InputError(f"{path}: marked cell {name} is not placed")
                        self.marked.append((label, point))
                        break
            elif section == "PINS" and tokens[0] == "-":
                self.read_pin(tokens)
            elif section == "SPECIALNETS" and tokens[0] == "-":
                for layer, width, shape, path in wires(tokens):
                    if layer in strap_layers and width > 0 and shape in ("STRIPE", "RING"):
                        self.straps.extend((layer, start, end) for start, end in zip(path, path[1:]))
        if self.die is None:
            raise InputError(f"{path}: no DIEAREA")

        # DEF rows name only their site, so the row height is taken from the row pitch
        heights = sorted({row[1] for row in rows})
        site_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
        self.rows = db.Region()
        for x, y, count_x, count_y, step_x, step_y in rows:
            width = count_x * step_x if count_x > 1 else step_x
            height = count_y * step_y if count_y > 1 else site_height
            self.rows.insert(db.Box(x, y, x + width, y + height))
        self.rows.merge()

    def read_pin(self, tokens):
        """Signal pin as its first shape, placed."""
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            return
        point, orientation = placement(tokens)
        if "LAYER" not in tokens or point is None:
            return
        (low, high), _ = points(tokens, tokens.index("(", tokens.index("LAYER")))
        shape = db.Box(db.Point(*low), db.Point(*high))
        self.pins.append(shape.transformed(transform(orientation, point)))


def placed_box(size, orientation, point, units):
    """Box of a LEF macro placed at a DEF point, and the transformation that places it."""
    width, height, origin = size
    box = db.Box(round(origin[0] * units), round(origin[1] * units),
                 round((origin[0] + width) * units), round((origin[1] + height) * units))
    turned = box.transformed(transform(orientation, (0, 0)))
    shift = db.Vector(point[0] - turned.left, point[1] - turned.bottom)
    return turned.moved(shift), db.Trans(shift) * transform(orientation, (0, 0))


def side(box, die):
    """Edge of the die that a pin stands on."""
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    return min(distances, key=distances.get)


# Picture

class Picture:
    """Shapes of one picture on layers drawn by depth, with a legend below the die."""

    def __init__(self, design, width_pixels, font_size, strap_alpha):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.units
        self.cell = self.layout.create_cell(design.name)
        self.die = design.die.bbox()
        self.scale = (width_pixels - 2 * MARGIN) / self.die.width()
        self.width_pixels = width_pixels
        self.font_size = font_size
        self.strap_alpha = strap_alpha
        self.char_width, self.row_pitch = FONTS[font_size]
        self.layers = {}
        self.legend = []

        # A frame width of zero leaves out KLayout's mark at each text origin
        self.text = self.layer("text", TEXT_DEPTH, TEXT, TEXT, pattern=1, line_width=0)

    def layer(self, name, depth, fill, frame, pattern=0, line_width=1, strap=False):
        if name not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.layers[name] = (depth, index, fill, frame, pattern, line_width, strap)
        return self.layers[name][1]

    def units(self, pixels):
        return round(pixels / self.scale)

    def add(self, layer, shape):
        self.cell.shapes(layer).insert(shape)

    def line(self, layer, start, end):
        """Line one pixel wide, whatever the width of the wire."""
        half = max(1, self.units(0.5))
        (x1, y1), (x2, y2) = start, end
        self.add(layer, db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    def tick(self, layer, pin, edge):
        """Pin mark standing outward from the die edge."""
        length = self.units(TICK)
        half = max(1, self.units(0.5))
        die = self.die
        centre = pin.center()
        if edge in ("north", "south"):
            low, high = min(pin.left, centre.x - half), max(pin.right, centre.x + half)
            outer = die.top + length if edge == "north" else die.bottom - length
            self.add(layer, db.Box(low, die.top if edge == "north" else die.bottom, high, outer))
        else:
            low, high = min(pin.bottom, centre.y - half), max(pin.top, centre.y + half)
            outer = die.right + length if edge == "east" else die.left - length
            self.add(layer, db.Box(die.right if edge == "east" else die.left, low, outer, high))

    def label(self, string, point):
        text = db.Text(string, db.Trans(db.Vector(point.x, point.y)))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        self.add(self.text, text)

    def entry(self, layer, label, kind="box"):
        self.legend.append((layer, label, kind))

    def place_legend(self, title):
        """Legend rows under the die, flowed left to right."""
        usable = self.width_pixels - 2 * MARGIN
        rows = [[]]
        used = 0
        for layer, label, kind in self.legend:
            width = SWATCH[0] + SWATCH_GAP + self.char_width * len(label)
            if rows[-1] and used + width > usable:
                rows.append([])
                used = 0
            rows[-1].append((used, layer, label, kind))
            used += width + LEGEND_GAP
        top = self.die.bottom - self.units(MARGIN + TICK)
        self.add(self.text, db.Text(title, db.Trans(db.Vector(self.die.left, top - self.units(self.row_pitch - 4)))))
        for number, row in enumerate(rows, start=2):
            bottom = top - self.units(number * self.row_pitch)
            for offset, layer, label, kind in row:
                left = self.die.left + self.units(offset)
                right = left + self.units(SWATCH[0])
                upper = bottom + self.units(SWATCH[1])
                if kind == "vertical lines":
                    for step in (3, 10, 17):
                        self.line(layer, (left + self.units(step), bottom), (left + self.units(step), upper))
                elif kind == "horizontal lines":
                    for step in (1, 5, 10):
                        self.line(layer, (left, bottom + self.units(step)), (right, bottom + self.units(step)))
                elif kind == "ticks":
                    for step in (2, 6, 10, 14, 18):
                        self.add(layer, db.Box(left + self.units(step), bottom, left + self.units(step + 1.2), upper))
                else:
                    self.add(layer, db.Box(left, bottom, right, upper))
                self.add(self.text, db.Text(label, db.Trans(db.Vector(right + self.units(SWATCH_GAP), bottom))))
        self.legend_height = (len(rows) + 1) * self.row_pitch + 6

    def render(self, path, comment):
        box = db.Box(self.die.left - self.units(MARGIN), self.die.bottom - self.units(MARGIN + TICK + self.legend_height),
                     self.die.right + self.units(MARGIN), self.die.top + self.units(MARGIN))
        height_pixels = round(box.height() * self.scale)
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                            ("text-lazy-rendering", "false"), ("default-text-size", "1000"),
                            ("default-font-size", str(self.font_size)), ("cell-box-flag", "false")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.max_hier()

        # Straps are blended over the finished picture, so that what lies below still shows
        images = []
        for with_straps in (False, True):
            view.clear_layers()
            for name, (depth, index, fill, frame, pattern, line_width, strap) in \
                    sorted(self.layers.items(), key=lambda item: item[1][0]):
                node = lay.LayerPropertiesNode()
                node.name = name
                node.source = f"{self.layout.get_info(index).layer}/0"
                node.fill_color = fill
                node.frame_color = frame
                node.dither_pattern = pattern
                node.width = line_width
                node.visible = with_straps or not strap
                view.insert_layer(view.end_layers(), node)
            view.zoom_box(box.to_dtype(self.layout.dbu))
            images.append(view.get_pixels(self.width_pixels, height_pixels))
        below, above = images
        weight = round(self.strap_alpha * 256)
        rows = []
        for y in range(height_pixels):
            row = bytearray(b"\0")
            for x in range(self.width_pixels):
                colour, strap = below.pixel(x, y), above.pixel(x, y)
                if colour != strap:
                    colour = blend(colour, strap, weight)
                row += (colour & 0xffffff).to_bytes(3, "big")
            rows.append(bytes(row))
        Path(path).write_bytes(png(self.width_pixels, height_pixels, b"".join(rows), comment))


def blend(below, above, weight):
    """Colour of a strap pixel laid over what is below it."""
    result = 0
    for shift in (0, 8, 16):
        channel = (((below >> shift) & 0xff) * (256 - weight) + ((above >> shift) & 0xff) * weight) >> 8
        result |= channel << shift
    return result


def png(width, height, rows, comment):
    """PNG data of 8-bit RGB rows, with a text chunk that names the generator."""
    def chunk(kind, data):
        return len(data).to_bytes(4, "big") + kind + data + zlib.crc32(kind + data).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes((8, 2, 0, 0, 0))
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and partitions placed")
    parser.add_argument("--partition-def", action="append", default=[],
                        help="final DEF of a partition, whose macros are drawn inside each instance")
    parser.add_argument("--straps", default="", help="supply strap layers, separated by commas")
    parser.add_argument("--strap-alpha", type=float, default=0.3, help="opacity of the strap lines, 0 to 1")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--font", type=int, default=1, choices=sorted(FONTS), help="KLayout default font size")
    parser.add_argument("--mark", nargs=2, action="append", default=[], metavar=("PREFIX", "LABEL"),
                        help="cells whose names start with PREFIX, drawn as squares under LABEL in the legend")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    strap_layers = [name for name in arguments.straps.split(",") if name]
    design = Design(arguments.def_path, sizes, strap_layers, marks=arguments.mark)
    for prefix, label in arguments.mark:
        if not any(mark_label == label for mark_label, _ in design.marked):
            raise InputError(f"{arguments.def_path}: no cell name starts with {prefix}")
    partitions = {}
    for path in arguments.partition_def:
        inner = Design(path, sizes, last_section="PINS")
        if inner.name not in sizes:
            raise InputError(f"no LEF gives the size of partition {inner.name}")
        partitions[inner.name] = inner
    missing = [name for name in strap_layers if not any(strap[0] == name for strap in design.straps)]
    if missing:
        raise InputError(f"{arguments.def_path}: no supply straps on {', '.join(missing)}")
    picture = Picture(design, arguments.width, arguments.font, arguments.strap_alpha)

    # Partitions with their macros, and macros of this level
    rows_layer = picture.layer("rows", ROWS_DEPTH, ROWS, ROWS)
    partition_layer = picture.layer("partitions", PARTITION_DEPTH, *PARTITION, line_width=2)
    macro_layer = picture.layer("macros", MACRO_DEPTH, *MACRO)
    partition_area = db.Region()
    partition_count = Counter()
    macro_count = Counter()
    for instance, master, point, orientation in design.blocks:
        box, trans = placed_box(sizes[master], orientation, point, design.units)
        if master in partitions:
            partition_count[master] += 1
            partition_area.insert(box)
            picture.add(partition_layer, box)
            picture.label(instance.replace("\\", ""), box.center())
            for _, inner_master, inner_point, inner_orientation in partitions[master].blocks:
                inner_box, _ = placed_box(sizes[inner_master], inner_orientation, inner_point, design.units)
                picture.add(macro_layer, inner_box.transformed(trans))
                macro_count[inner_master] += 1
        else:
            picture.add(macro_layer, box)
            macro_count[master] += 1

    # Standard-cell rows outside the partitions
    for polygon in (design.rows - partition_area).each():
        picture.add(rows_layer, polygon)

    # Supply straps, one colour for each layer
    strap_entries = []
    for number, name in enumerate(strap_layers):
        colour = STRAPS[number % len(STRAPS)]
        layer = picture.layer(f"{name} straps", STRAP_DEPTH, colour, colour, strap=True)
        segments = [(start, end) for strap_layer, start, end in design.straps if strap_layer == name]
        for start, end in segments:
            picture.line(layer, start, end)

        # The swatch is drawn at full colour, because a blended line a few pixels long is hard to see
        swatch = picture.layer(f"{name} swatch", STRAP_DEPTH, colour, colour)
        across = sum(1 for start, end in segments if start[1] == end[1])
        kind = "horizontal lines" if 2 * across > len(segments) else "vertical lines"
        strap_entries.append((swatch, f"{name} supply straps", kind))

    # Die outline and pins
    picture.add(picture.layer("die", DIE_DEPTH, DIE, DIE, pattern=1), design.die)
    pin_count = Counter()
    for pin in design.pins:
        edge = side(pin, picture.die)
        picture.tick(picture.layer(f"{edge} pins", PIN_DEPTH, PINS[edge], PINS[edge]), pin, edge)
        pin_count[edge] += 1

    # Marked cells
    mark_count = Counter()
    half = round(MARK_UM * design.units / 2)
    # One colour a label, in the order of first mention, however many
    # prefixes share it
    labels = list(dict.fromkeys(label for _, label in arguments.mark))
    for label, (x, y) in design.marked:
        layer = picture.layer(label, PIN_DEPTH, *MARKS[labels.index(label) % len(MARKS)])
        picture.add(layer, db.Box(x - half, y - half, x + half, y + half))
        mark_count[label] += 1

    # Legend
    for label, count in sorted(mark_count.items()):
        picture.entry(picture.layer(label, PIN_DEPTH, *MARKS[labels.index(label) % len(MARKS)]), f"{label} ({count})")
    for master, count in sorted(partition_count.items()):
        picture.entry(partition_layer, f"{master} ({count})")
    for master, count in sorted(macro_count.items()):
        picture.entry(macro_layer, f"{master} ({count})")
    if not design.rows.is_empty():
        picture.entry(rows_layer, "standard-cell rows")
    for swatch, label, kind in strap_entries:
        picture.entry(swatch, label, kind)
    for edge in EDGES:
        if pin_count[edge]:
            picture.entry(picture.layer(f"{edge} pins", PIN_DEPTH, PINS[edge], PINS[edge]),
                          f"{edge} pins ({pin_count[edge]})", kind="ticks")
    width, height = picture.die.width() / design.units, picture.die.height() / design.units
    picture.place_legend(f"{design.name}, {width:.2f} x {height:.2f} um")

    picture.render(arguments.png, f"Generated by scripts/floorplan_picture.py (make pictures) from {Path(arguments.def_path).name}")
    print(f"{arguments.png}: {sum(partition_count.values())} partitions, {sum(macro_count.values())} macros, "
          f"{len(design.straps)} strap segments, pins {dict(pin_count)}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        sys.exit(1)

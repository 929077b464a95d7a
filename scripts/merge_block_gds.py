#!/usr/bin/env python3
"""Puts a new layout of a hardened block into its parent's GDS, and leaves
every shape and placement of the parent's own as it was."""

import argparse
import sys

import klayout.db as db


def region(cell, layer):
    shapes = db.Region()
    shapes.insert(cell.begin_shapes_rec(layer))
    return shapes


def same_drawing(cell, other):
    """Whether two cells, with everything below them, draw the same shapes on every layer."""
    layout, other_layout = cell.layout(), other.layout()
    infos = {(info.layer, info.datatype) for info in layout.layer_infos()}
    infos |= {(info.layer, info.datatype) for info in other_layout.layer_infos()}
    for number, purpose in sorted(infos):
        here = region(cell, layout.layer(number, purpose))
        there = region(other, other_layout.layer(number, purpose))
        if not (here ^ there).is_empty():
            return False
    return True


def own_part(cell):
    """A cell's own shapes on each layer and its placements of other cells, by name."""
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    placements = sorted(f"{instance.cell.name} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"
                        for instance in cell.each_inst() for array in [instance.cell_inst])
    return shapes, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parent", required=True, help="the parent's GDS, whose block is replaced")
    parser.add_argument("--block", required=True, help="the block's new GDS")
    parser.add_argument("--cell", required=True, help="the block's cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.parent)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge: {args.parent} has {len(tops)} top cells")
    top = tops[0]
    if not layout.has_cell(args.cell) or args.cell == top.name:
        sys.exit(f"merge: {args.parent} places no cell {args.cell}")
    before = own_part(top)
    parent_cells = {cell.name for cell in layout.each_cell()}

    # The old block is renamed, so that the new one comes in under its own
    # name. Cells that both files hold (the kit's cells, vias, empty macros)
    # are taken from the parent, and must draw what the block's file draws.
    old = layout.cell(args.cell)
    old.name = f"{args.cell}__replaced"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(args.block, options)
    if not layout.has_cell(args.cell):
        sys.exit(f"merge: {args.block} has no cell {args.cell}")
    new = layout.cell(args.cell)

    block = db.Layout()
    block.read(args.block)
    if not block.has_cell(args.cell):
        sys.exit(f"merge: {args.block} has no cell {args.cell}")
    shared = sorted(layout.cell(index).name for index in new.called_cells()
                    if layout.cell(index).name in parent_cells)
    differ = [name for name in shared if not same_drawing(layout.cell(name), block.cell(name))]
    if differ:
        sys.exit(f"merge: {len(differ)} cells differ between {args.parent} and {args.block}: {', '.join(differ[:5])}")

    # Every placement of the old block now places the new one
    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == old.cell_index():
            instance.cell_index = new.cell_index()
            placed += 1
    if not placed:
        sys.exit(f"merge: {top.name} places {args.cell} nowhere")
    if old.parent_cells():
        sys.exit(f"merge: {args.cell} is placed below {top.name} too, which is not handled")
    layout.prune_cell(old.cell_index(), -1)

    if own_part(top) != before:
        sys.exit(f"merge: the shapes or placements of {top.name} changed")
    if [cell.name for cell in layout.top_cells()] != [top.name]:
        sys.exit(f"merge: top cells after the merge: {', '.join(cell.name for cell in layout.top_cells())}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge: {placed} placements of {args.cell} in {top.name} now hold {args.block}; "
          f"{len(shared)} shared cells draw alike; the shapes and placements of {top.name} are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

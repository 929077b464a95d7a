"""The block merge on small layouts drawn here: a parent with two placements
of a block, and a new layout of that block. The parent's own shapes stay,
and a new layout whose shared cell draws something else, or a parent that
does not place the block, fails."""

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "merge_block_gds.py"


def draw(path, top_name, cells):
    """cells: {name: ([(layer, box)], [(child, x, y)])}, written as one GDS."""
    layout = db.Layout()
    layout.dbu = 0.001
    made = {name: layout.create_cell(name) for name in cells}
    for name, (boxes, children) in cells.items():
        for layer, box in boxes:
            made[name].shapes(layout.layer(layer, 0)).insert(db.Box(*box))
        for child, x, y in children:
            made[name].insert(db.CellInstArray(made[child].cell_index(), db.Trans(x, y)))
    assert layout.top_cell().name == top_name
    layout.write(str(path))
    return path


def parent(tmp_path):
    return draw(tmp_path / "parent.gds", "top", {
        "top": ([(10, (0, 0, 5000, 200))], [("blk", 0, 1000), ("blk", 3000, 1000), ("cell", 100, 0)]),
        "blk": ([(1, (0, 0, 1000, 1000))], [("cell", 0, 0)]),
        "cell": ([(2, (0, 0, 50, 50))], []),
    })


def block(tmp_path, cell_box=(0, 0, 50, 50)):
    return draw(tmp_path / "block.gds", "blk", {
        "blk": ([(1, (0, 0, 1000, 1000)), (3, (100, 100, 900, 300))], [("cell", 0, 0), ("new", 500, 500)]),
        "cell": ([(2, cell_box)], []),
        "new": ([(4, (0, 0, 20, 20))], []),
    })


def merge(parent_gds, block_gds, out):
    result = subprocess.run([sys.executable, str(SCRIPT), "--parent", str(parent_gds), "--block", str(block_gds),
                             "--cell", "blk", "--out", str(out)], capture_output=True, text=True, timeout=120)
    assert "Traceback" not in result.stderr, result.stderr
    return result.returncode, result.stdout + result.stderr


def boxes(cell, layer):
    shapes = db.Region()
    shapes.insert(cell.begin_shapes_rec(cell.layout().layer(layer, 0)))
    return sorted(str(polygon.bbox()) for polygon in shapes.each())


def test_new_block_in_the_old_places(tmp_path):
    out = tmp_path / "merged.gds"
    code, text = merge(parent(tmp_path), block(tmp_path), out)
    assert code == 0, text
    assert "2 placements of blk" in text
    layout = db.Layout()
    layout.read(str(out))
    top = layout.cell("top")
    assert boxes(top, 10) == ["(0,0;5000,200)"]
    assert len(boxes(top, 3)) == 2
    assert len(boxes(top, 4)) == 2
    assert len(boxes(top, 2)) == 3
    assert not layout.has_cell("blk__replaced")


def test_shared_cell_drawn_otherwise_fails(tmp_path):
    code, text = merge(parent(tmp_path), block(tmp_path, cell_box=(0, 0, 60, 50)), tmp_path / "merged.gds")
    assert code == 1, text
    assert "1 cells differ" in text
    assert not (tmp_path / "merged.gds").exists()


def test_parent_without_the_block_fails(tmp_path):
    other = draw(tmp_path / "other.gds", "top", {"top": ([(10, (0, 0, 100, 100))], [])})
    code, text = merge(other, block(tmp_path), tmp_path / "merged.gds")
    assert code == 1, text
    assert "places no cell blk" in text

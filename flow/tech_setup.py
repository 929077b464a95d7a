#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn memory shape."""

import argparse
import gzip
import os
import re
import shutil
import statistics
import sys
from pathlib import Path

# Memory shapes that the current memory release no longer supplies
WITHDRAWN = ("fakeregfile_128x64",)

THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CELL_GROUPS = (
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
)


def is_withdrawn(path):
    stem = path.name.split(".")[0]
    return stem in WITHDRAWN


def default_source():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7"


def copy_platform(source, target):
    """Mirror the platform as links, leaving the withdrawn shape out."""
    if target.exists():
        shutil.rmtree(target)
    left_out = []
    for folder, _, files in os.walk(source):
        folder = Path(folder)
        destination = target / folder.relative_to(source)
        destination.mkdir(parents=True, exist_ok=True)
        for name in sorted(files):
            if is_withdrawn(Path(name)):
                left_out.append(folder / name)
                continue
            (destination / name).symlink_to(folder / name)
    return left_out


def macro_names(platform):
    """Memory macros that have both a LEF and a Liberty view."""
    names = []
    for lef in sorted((platform / "lef").glob("*.lef")):
        text = lef.read_text(errors="replace")
        if not re.search(r"^\s*CLASS\s+BLOCK\s*;", text, re.MULTILINE):
            continue
        name = lef.stem
        if (platform / "lib" / "NLDM" / f"{name}.lib").exists():
            names.append(name)
    return names


def cell_libraries(platform, threshold, corner):
    tag = THRESHOLDS[threshold]
    suffix = CORNERS[corner]
    files = []
    for group, date, extension in CELL_GROUPS:
        name = f"asap7sc7p5t_{group}_{threshold}_{suffix}_nldm_{date}{extension}"
        path = platform / "lib" / "NLDM" / name
        if not path.exists():
            sys.exit(f"tech_setup: {path} is missing from the platform copy")
        files.append(path)
    return tag, files


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def delay_tables(path):
    """Each cell_rise and cell_fall table, keyed by cell, pin, related pin and kind."""
    tables = {}
    cell = pin = related = None
    kind = None
    block = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"related_pin\s*:\s*\"?(\w+)\"?", stripped)
            if match:
                related = match.group(1)
                continue
            if kind is None:
                match = re.match(r"(cell_rise|cell_fall)\s*\(", stripped)
                if match:
                    kind = match.group(1)
                    block = []
                continue
            block.append(stripped)
            if stripped.startswith("}"):
                text = " ".join(block)
                index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', text)
                index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', text)
                rows = re.findall(r'"([^"]*)"', text.split("values", 1)[1])
                key = (cell, pin, related, kind)
                if index_1 and index_2 and len(rows) > 3:
                    tables[key] = (index_1.group(1), index_2.group(1),
                                   [[float(v) for v in row.split(",")] for row in rows])
                kind = None
    return tables


def corner_ratio(platform, corner, reference="typical", threshold="RVT"):
    """Median delay ratio between two corners over every arc of the standard cells.

    Each arc is read at the fourth slew and load of its table (40 ps and a
    mid-range load), and only where both corners index the table alike.
    """
    _, first = cell_libraries(platform, threshold, corner)
    _, second = cell_libraries(platform, threshold, reference)
    ratios = []
    for path, base in zip(first, second):
        tables = delay_tables(path)
        bases = delay_tables(base)
        for key, (index_1, index_2, values) in tables.items():
            if key not in bases:
                continue
            base_index_1, base_index_2, base_values = bases[key]
            if (index_1, index_2) != (base_index_1, base_index_2):
                continue
            if base_values[3][3] > 0:
                ratios.append(values[3][3] / base_values[3][3])
    if not ratios:
        sys.exit(f"tech_setup: no arcs compare between {corner} and {reference}")
    return statistics.median(ratios), len(ratios)


def write_kit_mk(target, platform, macros, left_out, slow_ratio, fast_ratio):
    lines = [
        "# Generated by flow/tech_setup.py from the ASAP7 platform; rebuilt by 'make kit'.",
        f"KIT_PLATFORM_DIR := {platform}",
        f"KIT_WITHDRAWN := {' '.join(WITHDRAWN)}",
        f"KIT_LEFT_OUT := {' '.join(str(path) for path in left_out)}",
        f"KIT_TECH_LEF := {platform / 'lef' / 'asap7_tech_1x_201209.lef'}",
        f"KIT_MACROS := {' '.join(macros)}",
    ]
    for name in macros:
        lines.append(f"KIT_MACRO_LEF.{name} := {platform / 'lef' / (name + '.lef')}")
        lines.append(f"KIT_MACRO_LIB.{name} := {platform / 'lib' / 'NLDM' / (name + '.lib')}")
    for threshold, tag in THRESHOLDS.items():
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        lines.append(f"KIT_CELL_LEF.{threshold} := {lef}")
        for corner in CORNERS:
            _, files = cell_libraries(platform, threshold, corner)
            lines.append(f"KIT_CELL_LIBS.{threshold}.{corner} := {' '.join(str(f) for f in files)}")
    lines.append(f"KIT_SLOW_TO_TYPICAL := {slow_ratio:.3f}")
    lines.append(f"KIT_FAST_TO_TYPICAL := {fast_ratio:.3f}")
    (target / "kit.mk").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=default_source(),
                        help="the installed ASAP7 platform")
    parser.add_argument("--out", type=Path, required=True,
                        help="folder for the run-time copy, such as build/kit")
    args = parser.parse_args()

    source = args.source.resolve()
    if not (source / "config.mk").exists():
        sys.exit(f"tech_setup: no ASAP7 platform at {source}")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = out / "asap7"

    left_out = copy_platform(source, platform)
    for name in WITHDRAWN:
        if not any(path.name.startswith(name + ".") for path in left_out):
            print(f"tech_setup: note: the platform has no {name} to remove")

    macros = macro_names(platform)
    remaining = sorted(set(WITHDRAWN) & set(macros))
    if remaining:
        sys.exit(f"tech_setup: withdrawn shape still listed: {' '.join(remaining)}")

    slow_ratio, slow_arcs = corner_ratio(platform, "slow")
    fast_ratio, fast_arcs = corner_ratio(platform, "fast")
    write_kit_mk(out, platform, macros, left_out, slow_ratio, fast_ratio)

    print(f"tech_setup: platform copy in {platform}")
    print(f"tech_setup: left out {len(left_out)} files of {' '.join(WITHDRAWN)}")
    print(f"tech_setup: {len(macros)} macros listed: {' '.join(macros)}")
    print(f"tech_setup: RVT delay SS/TT median {slow_ratio:.3f} over {slow_arcs} arcs")
    print(f"tech_setup: RVT delay FF/TT median {fast_ratio:.3f} over {fast_arcs} arcs")


if __name__ == "__main__":
    main()

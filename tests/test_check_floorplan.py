"""The floorplan and scan check on small hand-written layouts: it passes the
good case of each level and fails each broken one."""

import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases" / "floorplan"

SLICE_DEF = (CASES / "slice.def").read_text()
TOP_DEF = (CASES / "top.def").read_text()


def run(level, def_path, lefs=None, settings=None, extra=()):
    if level == "fpk_slice":
        lefs = lefs or [CASES / "tech.lef", CASES / "cells.lef"]
        settings = settings or CASES / "slice.mk"
    else:
        lefs = lefs or [CASES / "tech.lef", CASES / "cells.lef", CASES / "slice_block.lef"]
        settings = settings or CASES / "top.mk"
        extra = ["--pin-order", str(CASES / "top_north_pins.txt"), *extra]
    command = [sys.executable, str(SCRIPT), level, "--def", str(def_path), "--settings", str(settings),
               "--lef", *map(str, lefs), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert "Traceback" not in result.stderr, result.stderr
    lines = result.stdout.splitlines()
    assert lines, result.stderr

    # The last line counts the items, and every failed item has its own line
    passed, failed = (int(word) for word in lines[-1].replace(",", "").split()[::2])
    assert lines[-1] == f"{passed} passed, {failed} failed"
    assert failed == sum(line.startswith("FAIL ") for line in lines)
    assert passed == sum(line.startswith("PASS ") for line in lines)
    assert result.returncode == (1 if failed else 0), result.stdout
    return result.returncode, lines


def edited(text, *pairs):
    for old, new in pairs:
        assert old in text, old
        text = text.replace(old, new, 1)
    return text


def write(tmp_path, text, name="case.def"):
    path = tmp_path / name
    path.write_text(text)
    return path


def failed_items(lines):
    return [line[5:].split(":")[0] for line in lines if line.startswith("FAIL ")]


# Good cases

def test_slice_case_passes():
    code, lines = run("fpk_slice", CASES / "slice.def")
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "23 passed, 0 failed"


def test_top_case_passes():
    code, lines = run("fpk_top", CASES / "top.def")
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "35 passed, 0 failed"


def test_top_case_routed_within_m7_passes(tmp_path):
    text = edited(TOP_DEF, ("( u_slice0 scan_in[0] ) + USE SIGNAL ;",
                            "( u_slice0 scan_in[0] ) + USE SIGNAL\n"
                            "      + ROUTED M2 ( 1500 56565 ) ( 2000 56565 ) VIA23\n"
                            "      NEW M3 ( 2000 56565 ) ( 2000 50000 ) ;"))
    code, lines = run("fpk_top", write(tmp_path, text))
    assert code == 0, "\n".join(lines)
    assert any(line.startswith("PASS signal wires: 1 routed net, top layer M3") for line in lines)


# Broken slices

AREA_CELLS = ("    - big_0 AREAx1 + PLACED ( 12000 30240 ) N ;\n"
              "    - big_1 AREAx1 + PLACED ( 12000 2160 ) N ;\nEND COMPONENTS")
M2_WIRE = "( u_nand A ) + USE SIGNAL\n      + ROUTED M2 ( 16900 30375 ) ( 18000 30375 ) ;"
M6_WIRE = "( u_nand A ) + USE SIGNAL\n      + ROUTED M5 ( 16900 30375 ) ( 16900 31000 ) VIA56\n" \
          "      NEW M6 ( 16900 31000 ) ( 20000 31000 ) ;"
FOURTH_FLOP = (
    ("    - u_inv INVx1", "    - chain0\\[3\\]$_DFF_P_ SDFHx1 + PLACED ( 12000 60210 ) N ;\n    - u_inv INVx1"),
    ("- scan_out[0] ( chain0\\[2\\]$_DFF_P_ QN ) ( PIN scan_out[0] )",
     "- _006_ ( chain0\\[2\\]$_DFF_P_ QN ) ( chain0\\[3\\]$_DFF_P_ SI ) ;\n"
     "    - scan_out[0] ( chain0\\[3\\]$_DFF_P_ QN ) ( PIN scan_out[0] )"),
)

SLICE_FAULTS = {
    "macro_flipped": (
        [("( 1080 1080 ) FN", "( 1080 1080 ) N")],
        ["macro u_claim.g_bank\\[0\\].u_ram.u_macro"]),
    "macro_rotated": (
        [("( 1080 29080 ) FN", "( 1080 29080 ) W")],
        ["macro u_claim.g_bank\\[1\\].u_ram.u_macro", "halos"]),
    "east_stack_off_the_edge": (
        [("( 40392 1080 ) N", "( 38000 1080 ) N"), ("( 40392 29080 ) N", "( 38000 29080 ) N")],
        ["macro stacks", "halos"]),
    "stack_off_the_south_edge": (
        [("( 1080 1080 ) FN", "( 1080 1500 ) FN")],
        ["macro stacks"]),
    "three_macros": (
        [("    - u_claim.g_bank\\[3\\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 40392 29080 ) N ;\n", "")],
        ["macros", "macro stacks"]),
    "cell_in_halo": (
        [("- u_nand NAND2x1 + PLACED ( 16848 30240 ) N", "- u_nand NAND2x1 + PLACED ( 10206 30240 ) N")],
        ["halos"]),
    "pin_on_east_edge": (
        [("+ FIXED ( 31124 64758 ) N", "+ FIXED ( 49830 30000 ) N")],
        ["signal pins on the north edge"]),
    "pin_on_m4": (
        [("+ LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 30124 64758 ) N",
          "+ LAYER M4 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 30124 64758 ) N")],
        ["signal pins layer"]),
    "clock_pin_in_east_half": (
        [("+ FIXED ( 2124 64758 ) N", "+ FIXED ( 40124 64758 ) N")],
        ["clock, reset and scan pins"]),
    "utilization_over": (
        [("END COMPONENTS", AREA_CELLS)],
        ["utilization"]),
    "routed_below_band": (
        [("( u_nand A ) + USE SIGNAL ;", M2_WIRE)],
        ["utilization"]),
    "wire_above_m5": (
        [("( u_nand A ) + USE SIGNAL ;", M6_WIRE)],
        ["utilization", "signal wires"]),
    "supply_above_m5": (
        [("NEW M5 0 + SHAPE STRIPE ( 5000 2080 ) via45_stripe ;",
          "NEW M5 0 + SHAPE STRIPE ( 5000 2080 ) via45_stripe\n      NEW M5 0 + SHAPE STRIPE ( 20000 50000 ) VIA56 ;")],
        ["supply wires"]),
    "chain_broken": (
        [("( chain0\\[1\\]$_DFF_P_ SI ) ( u_inv A )", "( u_inv A )")],
        ["scan chain 0", "flip-flops on a chain", "scan balance"]),
    "chain_ends_at_other_output": (
        [("( chain0\\[2\\]$_DFF_P_ QN ) ( PIN scan_out[0] )", "( chain0\\[2\\]$_DFF_P_ QN ) ( PIN scan_out[1] )"),
         ("( u_out1 Y ) ( PIN scan_out[1] )", "( u_out1 Y ) ( PIN scan_out[0] )")],
        ["scan chain 0", "scan chain 1"]),
    "flop_on_no_chain": (
        [("    - u_inv INVx1", "    - spare_flop DFFHx1 + PLACED ( 12000 60210 ) N ;\n    - u_inv INVx1")],
        ["flip-flops on a chain"]),
    "chains_unbalanced": (
        list(FOURTH_FLOP),
        ["scan balance"]),
    "truncated": (
        [("END DESIGN\n", "")],
        ["DEF sections"]),
}


@pytest.mark.parametrize("fault", sorted(SLICE_FAULTS))
def test_slice_case_fails(tmp_path, fault):
    pairs, expected = SLICE_FAULTS[fault]
    code, lines = run("fpk_slice", write(tmp_path, edited(SLICE_DEF, *pairs)))
    assert code == 1
    assert sorted(failed_items(lines)) == sorted(expected), "\n".join(lines)


@pytest.mark.parametrize("section", ["NETS", "PINS", "COMPONENTS", "SPECIALNETS"])
def test_slice_missing_section_fails(tmp_path, section):
    start = SLICE_DEF.index(f"\n{section} ")
    end = SLICE_DEF.index(f"END {section}\n") + len(f"END {section}\n")
    code, lines = run("fpk_slice", write(tmp_path, SLICE_DEF[:start + 1] + SLICE_DEF[end:]))
    assert code == 1
    if section != "SPECIALNETS":
        assert any(line.startswith("FAIL DEF sections: missing " + section) for line in lines), "\n".join(lines)
    assert any("cannot check" in line and f"no {section} section" in line for line in lines), "\n".join(lines)


def test_slice_setting_above_m5_fails(tmp_path):
    settings = write(tmp_path, (CASES / "slice.mk").read_text().replace("= M5", "= M6"), "settings.mk")
    code, lines = run("fpk_slice", CASES / "slice.def", settings=settings)
    assert failed_items(lines) == ["routing layer setting"]


def test_slice_setting_missing_halo_fails(tmp_path):
    text = edited((CASES / "slice.mk").read_text(), ("export MACRO_PLACE_HALO = 2 1.08\n", ""))
    code, lines = run("fpk_slice", CASES / "slice.def", settings=write(tmp_path, text, "settings.mk"))
    assert failed_items(lines) == ["halos"]
    assert "does not set MACRO_PLACE_HALO" in "\n".join(lines)


def test_slice_die_unlike_settings_fails(tmp_path):
    text = edited((CASES / "slice.mk").read_text(), ("0 0 49.842 64.8", "0 0 49.842 64.908"))
    code, lines = run("fpk_slice", CASES / "slice.def", settings=write(tmp_path, text, "settings.mk"))
    assert failed_items(lines) == ["die against the settings"]


@pytest.mark.parametrize("fault, pairs", [
    ("unparsed_component", [("END COMPONENTS", "    garbage u_x BUFx1 ;\nEND COMPONENTS")]),
    ("unknown_via", [("( u_nand A ) + USE SIGNAL ;", "( u_nand A ) + USE SIGNAL\n      + ROUTED M2 ( 1 1 ) VIA99 ;")]),
    ("unknown_site", [("ROW ROW_TOP core", "ROW ROW_TOP coresite")]),
])
def test_slice_unreadable_input_fails(tmp_path, fault, pairs):
    code, lines = run("fpk_slice", write(tmp_path, edited(SLICE_DEF, *pairs)))
    assert lines[0].startswith("FAIL inputs: cannot read")
    assert lines[-1] == "0 passed, 1 failed"


def test_missing_files_fail(tmp_path):
    code, lines = run("fpk_slice", tmp_path / "absent.def")
    assert lines == [f"FAIL inputs: cannot read: {tmp_path / 'absent.def'} is missing", "0 passed, 1 failed"]
    code, lines = run("fpk_slice", CASES / "slice.def", lefs=[CASES / "tech.lef", tmp_path / "absent.lef"])
    assert failed_items(lines) == ["inputs"]
    code, lines = run("fpk_slice", CASES / "slice.def", settings=tmp_path / "absent.mk")
    assert failed_items(lines) == ["inputs"]


def test_master_missing_from_lef_fails(tmp_path):
    text = edited(SLICE_DEF, ("- u_spare INVx1", "- u_spare NOSUCHx1"))
    code, lines = run("fpk_slice", write(tmp_path, text))
    assert "placement" in failed_items(lines)
    assert "masters in no LEF: NOSUCHx1" in "\n".join(lines)


# Broken tops

TOP_FAULTS = {
    "north_pin_order": (
        [("+ FIXED ( 30016 65305 ) N", "+ FIXED ( 45016 65305 ) N")],
        ["north pin order"]),
    "west_pin_on_north_edge": (
        [("+ LAYER M6 ( -35 -16 ) ( 35 16 )\n        + FIXED ( 35 28000 ) N",
          "+ LAYER M6 ( -35 -16 ) ( 35 16 )\n        + FIXED ( 80000 65324 ) N")],
        ["west pins on the west edge"]),
    "north_pin_on_m6": (
        [("+ LAYER M7 ( -16 -35 ) ( 16 35 )\n        + FIXED ( 70016 65305 ) N",
          "+ LAYER M6 ( -16 -35 ) ( 16 35 )\n        + FIXED ( 70016 65305 ) N")],
        ["north pins layer"]),
    "slice_mirrored": (
        [("- u_slice5 fpk_slice + FIXED ( 32128 1080 ) N", "- u_slice5 fpk_slice + FIXED ( 32128 1080 ) FS")],
        ["slices"]),
    "channel_too_wide": (
        [("( 82128 30080 ) N", "( 89200 30080 ) N"), ("( 82128 1080 ) N", "( 89200 1080 ) N")],
        ["channels"]),
    "cell_inside_slice": (
        [("- rebuffer1 BUFx1 + PLACED ( 40014 27540 ) N", "- rebuffer1 BUFx1 + PLACED ( 40014 20250 ) N")],
        ["halos", "slice areas"]),
    "chain_through_wrong_slice": (
        [("( head_0 QN ) ( u_slice0 scan_in[0] )", "( head_0 QN ) ( u_slice1 scan_in[0] )"),
         ("( head_2 QN ) ( u_slice1 scan_in[0] )", "( head_2 QN ) ( u_slice0 scan_in[0] )"),
         ("( u_slice0 scan_out[0] ) ( PIN scan_out[0] )", "( u_slice1 scan_out[0] ) ( PIN scan_out[0] )"),
         ("( u_slice1 scan_out[0] ) ( PIN scan_out[2] )", "( u_slice0 scan_out[0] ) ( PIN scan_out[2] )")],
        ["scan chain 0", "scan chain 2"]),
    "top_flop_on_no_chain": (
        [("    - rebuffer1", "    - head_16 SDFHx1 + PLACED ( 44280 56430 ) N ;\n    - rebuffer1")],
        ["flip-flops on a chain"]),
    "signal_wire_on_m8": (
        [("( u_slice0 scan_in[0] ) + USE SIGNAL ;",
          "( u_slice0 scan_in[0] ) + USE SIGNAL\n      + ROUTED M7 ( 2000 56565 ) ( 2000 50000 ) VIA78\n"
          "      NEW M8 ( 2000 50000 ) ( 9000 50000 ) ;")],
        ["signal wires"]),
    "no_strip_cells": (
        [("( 60000 60210 ) N", "( 60000 28080 ) N")] +
        [(f"( {x} 56430 ) N", f"( {x} 28350 ) N") for x in range(1080, 42000, 2700)],
        ["north strip"]),
}


@pytest.mark.parametrize("fault", sorted(TOP_FAULTS))
def test_top_case_fails(tmp_path, fault):
    pairs, expected = TOP_FAULTS[fault]
    code, lines = run("fpk_top", write(tmp_path, edited(TOP_DEF, *pairs)))
    assert code == 1
    assert sorted(failed_items(lines)) == sorted(expected), "\n".join(lines)


def test_top_missing_pin_order_fails(tmp_path):
    code, lines = run("fpk_top", CASES / "top.def", extra=["--pin-order", str(tmp_path / "absent.txt")])
    assert failed_items(lines) == ["pins"]


def test_every_target_cites_the_specification():
    targets = tomllib.loads((ROOT / "flow" / "targets.toml").read_text())
    for level, tables in targets.items():
        for name, table in tables.items():
            if isinstance(table, dict):
                assert table.get("source", "").startswith("Specification, "), f"{level}.{name}"

"""The gate check of the release 1.2 slice's netlist passes the eight
register-file clock gates that the ECO lays out, and fails on a renamed, a
missing, a doubled or a stray gate, on a gate of another master and on a
netlist that is not there."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_lp_gates.py"
CASE = ROOT / "tests" / "cases" / "lp_gates" / "slice_gates.v"
MASTER = "ICGx1_ASAP7_75t_R"
READ_GATE_1 = r"\u_claim.g_bank[1].u_ram.u_read_gate.u_icg"


def check(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--master", MASTER, "--banks", "4"],
                          capture_output=True, text=True)


def changed(tmp_path, old, new):
    text = CASE.read_text()
    assert text.count(old) == 1
    path = tmp_path / "slice_gates.v"
    path.write_text(text.replace(old, new))
    return path


def gate_block(name):
    """The lines of one gate instance in the case, its name in the form of the netlist"""
    lines = CASE.read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if f" {name}  (" in line)
    return "".join(lines[start:start + 6])


def test_eight_gates_pass():
    result = check(CASE)
    assert result.returncode == 0, result.stdout
    assert "PASS, 8 register-file clock gates" in result.stdout


def test_renamed_gate_fails(tmp_path):
    result = check(changed(tmp_path, READ_GATE_1, r"\u_claim.g_bank[1].u_ram.u_rd_gate.u_icg"))
    assert result.returncode == 1
    assert "no ICGx1_ASAP7_75t_R named u_claim.g_bank[1].u_ram.u_read_gate.u_icg" in result.stdout
    assert "u_rd_gate.u_icg is not a register-file clock gate" in result.stdout
    assert "FAIL, 7 of 8 gates found" in result.stdout


def test_missing_gate_fails(tmp_path):
    result = check(changed(tmp_path, gate_block(READ_GATE_1), ""))
    assert result.returncode == 1
    assert "FAIL, 7 of 8 gates found" in result.stdout


def test_doubled_gate_fails(tmp_path):
    block = gate_block(READ_GATE_1)
    result = check(changed(tmp_path, block, block + block))
    assert result.returncode == 1
    assert "2 instances named u_claim.g_bank[1].u_ram.u_read_gate.u_icg" in result.stdout


def test_gate_of_a_fifth_bank_fails(tmp_path):
    block = gate_block(READ_GATE_1)
    result = check(changed(tmp_path, block, block + block.replace("g_bank[1]", "g_bank[4]")))
    assert result.returncode == 1
    assert "u_claim.g_bank[4].u_ram.u_read_gate.u_icg is not a register-file clock gate" in result.stdout


def test_other_master_fails(tmp_path):
    block = gate_block(READ_GATE_1)
    result = check(changed(tmp_path, block, block.replace(MASTER, "ICGx2_ASAP7_75t_R")))
    assert result.returncode == 1
    assert "no ICGx1_ASAP7_75t_R named u_claim.g_bank[1].u_ram.u_read_gate.u_icg" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = check(tmp_path / "absent.v")
    assert result.returncode != 0
    assert "PASS" not in result.stdout

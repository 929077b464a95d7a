"""The scan shift check on a small hand-written netlist: the good case
passes, and each broken copy fails, either in the trace or in the
simulation."""

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan"
NETLIST = (CASES / "chains.v").read_text()


def run(tmp_path, text=NETLIST, netlists=None):
    """One run of the check's make target, as the levels' targets run it."""
    if netlists is None:
        netlists = [tmp_path / "case.v"]
        netlists[0].write_text(text)
    command = ["make", "--no-print-directory", "-f", "Makefile", "-f", "scripts/own_checks.mk", "scan-shift-case",
               "SCAN_CASE_TOP=scan_case", f"SCAN_CASE_NETLISTS={' '.join(map(str, netlists))}",
               f"SCAN_CASE_LIBS={CASES / 'cells.lib'}", "SCAN_CASE_MODELS=", f"SCAN_CASE_OUT={tmp_path / 'out'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert "Traceback" not in output, output
    return result.returncode, output


def edited(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def test_good_case_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "scan_case scan_in[0] -> scan_out[0]: 3 flip-flops, not inverting, from f0 to f2" in output
    assert "scan_case scan_in[1] -> scan_out[1]: 3 flip-flops, inverting, from f3 to f5" in output
    assert "PASS scan shift: 2 chains, 512 bits out as shifted in" in output


def test_reconnected_scan_input_fails(tmp_path):
    # f2 takes its scan input from functional logic, so f1 ends its chain
    text = edited(NETLIST, ".SI(q1_link)", ".SI(d2)")
    code, output = run(tmp_path, text)
    assert code != 0, output
    assert "FAIL scan trace: scan_case: chain from scan_in[0] ends at flip-flop f1" in output


def test_scan_input_on_two_chains_fails(tmp_path):
    text = edited(NETLIST, ".SI(q1_link)", ".SI(q0)")
    code, output = run(tmp_path, text)
    assert code != 0, output
    assert "flip-flop f0 on the chain from scan_in[0] reaches 2 scan inputs" in output


def test_flip_flop_off_the_chains_fails(tmp_path):
    text = edited(NETLIST, " assign data_out = q5;",
                  " wire q6;\n DFFHQNx1_ASAP7_75t_R f6 (.CLK(clk),\n    .D(q5),\n    .QN(q6));\n assign data_out = q6;")
    code, output = run(tmp_path, text)
    assert code != 0, output
    assert "1 flip-flops are on no chain from scan_in (first f6)" in output


def test_swapped_outputs_fail(tmp_path):
    text = edited(NETLIST, " assign scan_out[0] = q2;", " assign scan_out[0] = q5;")
    text = edited(text, ".Y(scan_out[1]));", ".Y(hold_out));\n assign scan_out[1] = q2;")
    text = edited(text, " BUFx2_ASAP7_75t_R hold_buffer (.A(q5)", " wire hold_out;\n BUFx2_ASAP7_75t_R hold_buffer (.A(q5)")
    code, output = run(tmp_path, text)
    assert code == 0, output
    assert "scan_in[0] -> scan_out[1]" in output

    # Traced as swapped, the shift then agrees; cut one end and it fails
    text = edited(text, " assign scan_out[1] = q2;", " assign scan_out[1] = tie;")
    code, output = run(tmp_path, text)
    assert code != 0, output
    assert "FAIL scan trace" in output


def test_flip_flop_held_out_of_shift_fails(tmp_path):
    # f4 keeps loading its functional input, which the trace cannot see
    text = edited(NETLIST, ".SE(se),\n    .SI(q3)", ".SE(rst_n),\n    .SI(q3)")
    code, output = run(tmp_path, text)
    assert code != 0, output
    assert "SCAN SHIFT FAIL" in output
    assert "scan_out[1]" in output


def test_clock_gate_closed_in_shift_fails(tmp_path):
    text = edited(NETLIST, ".SE(test_mode),", ".SE(tie),")
    code, output = run(tmp_path, text)
    assert code != 0, output
    assert "SCAN SHIFT FAIL" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path, netlists=[tmp_path / "none.v"])
    assert code != 0, output
    assert "none.v is missing" in output

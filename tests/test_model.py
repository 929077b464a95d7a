"""The reference model against directed cases of the Interface document,
and the trace checker's rule for kills that may be dropped."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from fpk_model import Kill, OwnershipModel, PortChecker, Quad, Verdict, Writeback, check_trace  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases" / "ownership").glob("*.json"))


def run_case(case):
    model = OwnershipModel()
    kills = []
    verdicts = []
    for cycle in case["cycles"]:
        for fields in cycle["quads"]:
            quad = Quad(fields["age"], fields["qx"], fields["qy"], fields["buffer"], int(fields["coverage"], 2),
                        fields.get("tile_start", False))
            kills += [kill for kill, _ in model.claim(quad)[0]]
        for fields in cycle["writebacks"]:
            request = Writeback(fields["age"], fields["qx"], fields["qy"], fields["buffer"], fields["tag"])
            verdicts.append(model.writeback(request)[0])
    return kills, verdicts


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    kills, verdicts = run_case(case)
    assert kills == [Kill(k["age"], int(k["pixels"], 2), k["no_live"]) for k in case["kills"]], case["rule"]
    assert verdicts == [Verdict(int(v["pixels"], 2), v["tag"]) for v in case["verdicts"]], case["rule"]


def test_cases_present():
    assert len(CASES) >= 10


def test_words_round_trip():
    quad = Quad(age=1234, qx=17, qy=30, buffer=1, coverage=0b1010, tile_start=True)
    assert Quad.from_word(quad.word()) == quad
    assert quad.slice == 0b001
    request = Writeback(age=2047, qx=31, qy=0, buffer=1, tag=1023)
    assert Writeback.from_word(request.word()) == request
    assert Kill.from_word(Kill(5, 0b1001, True).word()) == Kill(5, 0b1001, True)
    assert Verdict.from_word(Verdict(0b0110, 513).word()) == Verdict(0b0110, 513)


def trace_line(cycle, kind, lane, word):
    width = {"Q": 12, "W": 8, "K": 4, "V": 4}[kind]
    return f"TRACE {cycle} {kind} {lane} {word:0{width}x}"


def dr7_trace(victim_writeback_cycle, kill_cycle):
    """P owns pixel 0, Q takes it in cycle 10. The kill shows at kill_cycle,
    or never when kill_cycle is None."""
    victim = Quad(0, 8, 4, 0, 0b0001)
    claimer = Quad(1, 8, 4, 0, 0b0001)
    lines = [trace_line(1, "Q", 0, victim.word()), trace_line(10, "Q", 0, claimer.word())]
    events = [(victim_writeback_cycle, trace_line(victim_writeback_cycle, "W", 0, Writeback(0, 8, 4, 0, 3).word()))]
    events.append((victim_writeback_cycle + 4, trace_line(victim_writeback_cycle + 4, "V", 0, Verdict(0, 3).word())))
    if kill_cycle is not None:
        events.append((kill_cycle, trace_line(kill_cycle, "K", 0, Kill(0, 0b0001, True).word())))
    events.append((40, trace_line(40, "W", 0, Writeback(1, 8, 4, 0, 4).word())))
    events.append((44, trace_line(44, "V", 0, Verdict(0b0001, 4).word())))
    return lines + [line for _, line in sorted(events)]


def test_kill_sent_before_victim_writeback():
    assert check_trace(dr7_trace(20, 17)).errors == []


def test_kill_dropped_after_victim_writeback():
    checker = check_trace(dr7_trace(12, None))
    assert checker.errors == []
    assert checker.counts["dropped"] == 1


def test_kill_missing_without_writeback_fails():
    # the victim's writeback never comes, so nothing excuses the missing kill
    lines = [trace_line(1, "Q", 0, Quad(0, 8, 4, 0, 0b0001).word()),
             trace_line(10, "Q", 0, Quad(1, 8, 4, 0, 0b0001).word())]
    checker = check_trace(lines)
    assert any("never sent" in error for error in checker.errors)


def test_wrong_kill_fails():
    lines = dr7_trace(20, 17)
    bad = [line.replace(f"K 0 {Kill(0, 0b0001, True).word():04x}", f"K 0 {Kill(0, 0b0011, True).word():04x}")
           for line in lines]
    assert check_trace(bad).errors


def test_wrong_verdict_fails():
    lines = dr7_trace(20, 17)
    bad = [line.replace(f"V 0 {Verdict(0b0001, 4).word():04x}", f"V 0 {Verdict(0b0000, 4).word():04x}")
           for line in lines]
    assert check_trace(bad).errors


def test_reset_clears_expectations():
    lines = dr7_trace(20, 17)[:2] + ["TRACE 11 R", "TRACE 12 R"]
    assert check_trace(lines).errors == []


def test_checker_order():
    checker = PortChecker()
    checker.quad(Quad(0, 1, 1, 0, 0b1111), 0)
    checker.quad(Quad(1, 1, 1, 0, 0b0001), 1)
    checker.quad(Quad(2, 1, 1, 0, 0b0010), 2)
    checker.kill_out(Kill(0, 0b0010, False), 9)
    assert checker.errors

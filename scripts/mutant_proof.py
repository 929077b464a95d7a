#!/usr/bin/env python3
"""Proofs that the mutants no bench run catches change no output.

Each wrapper in scripts/mutant_proof/ sets a unit of the RTL beside a copy
edited here, or adds checks to a copy, with test_mode at 0 as in the
sign-off's mutant check, and its output fault must never rise. Yosys makes
both clock edges steps of a global clock, so the clock gates' latches and a
write on the falling edge keep their timing, and the clock stays a free
input. yosys-smtbmc then runs a base case from zero and one induction step.
The induction needs the copies' registers and memories equal and the few
relations written below, which are asserted and so proved with the rest.
A control edit that does change an output must show a fault from reset.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
PAIRS = ROOT / "scripts" / "mutant_proof"
CELL_MODELS = [ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv", RTL / "macros" / "fakeregfile_64x64.v"]

# instance prefixes of the RTL copy and the edited copy in each pair
PREFIXES = {
    "claim_pair": ("g_copy[0].g_rtl.", "g_copy[1].g_mutant."),
    "queue_pair": ("u_rtl.", "u_mutant."),
    "merge_check": ("", None),
}

CLAIM_FILES = ["fpk_pkg", "fpk_clock_gate", "fpk_check_enable", "fpk_owner_ram", "fpk_claim"]
QUEUE_FILES = ["fpk_pkg", "fpk_clock_gate", "fpk_check_enable", "fpk_item_queue"]
MERGE_FILES = QUEUE_FILES + ["fpk_order_fifo", "fpk_kill_merge"]

# Each edit replaces text that must occur exactly once in its file, and the
# edited copies are the modules named *_mutant.
CLAIM_RENAME = ("fpk_claim.sv", "module fpk_claim\n", "module fpk_claim_mutant\n")
OWNER_RAM_RENAME = ("fpk_owner_ram.sv", "module fpk_owner_ram (",
                    "module fpk_owner_ram_mutant #(\n  parameter bit INVERT_WRITE_CLOCK = 1'b0\n) (")
QUEUE_RENAME = ("fpk_item_queue.sv", "module fpk_item_queue\n", "module fpk_item_queue_mutant\n")
QUEUE_PARAMETER = ("fpk_item_queue.sv", "  parameter int DEPTH = KILL_ITEM_DEPTH\n",
                   "  parameter int DEPTH = KILL_ITEM_DEPTH,\n  parameter bit ALWAYS_ENABLED = 1'b0\n")
QUEUE_ENABLE = ".enable     (in_valid[0] | (count != '0)),"
MERGE_RENAME = ("fpk_kill_merge.sv", "module fpk_kill_merge\n", "module fpk_kill_merge_mutant\n")
MERGE_CHECK_PORTS = ("fpk_kill_merge.sv", "  input  logic [1:0]                                 kill_credit,\n",
                     "  input  logic [1:0]                                 kill_credit,\n"
                     "  input  logic [SLICES-1:0][1:0][KILL_ITEM_BITS-1:0] unshown_item,\n"
                     "  output logic                                       walks_differ,\n"
                     "  output logic                                       pop_unshown,\n")
MERGE_POP_CHECK = ("fpk_kill_merge.sv", "  // kill-out register\n",
                   "  always_comb begin\n"
                   "    pop_unshown = 1'b0;\n"
                   "    for (int slice = 0; slice < SLICES; slice++)\n"
                   "      pop_unshown = pop_unshown | ((item_pop[slice] & ~head_valid[slice]) != 2'b00)\n"
                   "                    | (item_pop[slice][1] & ~item_pop[slice][0]);\n"
                   "  end\n\n"
                   "  // kill-out register\n")


def merge_second_walk(junk):
    """A second copy of the merge's walk, which sees junk where the condition holds."""
    text = (RTL / "fpk_kill_merge.sv").read_text()
    start = text.find("  always_comb begin\n    logic going;\n")
    end = text.find("\n  // kill-out register\n")
    if start < 0 or end < start:
        raise SystemExit("fpk_kill_merge.sv: the walk is not where the proof expects it")
    walk = text[start:end]
    for name in ("kill_total", "kill_out", "retire", "item_pop"):
        walk = re.sub(rf"\b{name}\b", f"shown_{name}", walk)
    walk = walk.replace("head_item[index]", "shown_item[index]")
    return ("fpk_kill_merge.sv", "  // kill-out register\n",
            "  logic [SLICES-1:0][1:0][KILL_ITEM_BITS-1:0] shown_item;\n"
            "  logic [1:0]                                 shown_kill_total;\n"
            "  logic [1:0][KILL_BITS-1:0]                  shown_kill_out;\n"
            "  logic [3:0]                                 shown_retire;\n"
            "  logic [SLICES-1:0][1:0]                     shown_item_pop;\n\n"
            "  always_comb begin\n"
            "    shown_item = head_item;\n"
            "    for (int slice = 0; slice < SLICES; slice++)\n"
            "      for (int index = 0; index < 2; index++)\n"
            f"        if ({junk})\n"
            "          shown_item[slice][index] = unshown_item[slice][index];\n"
            "  end\n\n"
            + walk + "\n\n"
            "  assign walks_differ = shown_kill_total != kill_total || shown_kill_out != kill_out\n"
            "                        || shown_retire != retire || shown_item_pop != item_pop;\n\n"
            "  // kill-out register\n")


BANK_1 = "u_claim.g_bank[1].u_ram.u_macro"
BANK_1_READ_ENABLE = ("fpk_claim.sv", "(head_valid & head_home & head_bank == 2'(bank))")
# Bank 1's read data may differ while stage B does not use it. From release
# 1.2 on, a changed read enable also opens or shuts bank 1's read clock gate,
# so its latch and the gate assertions' edge counts may differ too.
BANK_1_READ_LOOSE = ["^" + re.escape(BANK_1) + r"\.rdata_out$",
                     r"^u_claim\.g_bank\[1\]\.u_ram\.(read_edges|read_edges_taken|u_read_gate\.u_icg\.enable_latched)$"]
STAGE_A_BANK_1 = "[{g}u_claim.stage_a_valid] (= ((_ extract 1 1) [{g}u_claim.stage_a_bank]) #b1)"

# stage A's bank select agrees with its location, which the stage A
# registers take together from the intake head
STAGE_A_BANK = ("(=> [{g}u_claim.stage_a_valid] (= [{g}u_claim.stage_a_bank] (concat "
                + " ".join(f"(ite (= ((_ extract 18 17) [{{g}}u_claim.stage_a_data]) #b{bank:02b}) #b1 #b0)"
                           for bank in (3, 2, 1, 0)) + ")))")

# the queue's items below its count are the same in both copies
QUEUE_ITEMS = [f"(=> (bvult #x{index:x} [{{g}}count]) (= ((_ extract {18 * index + 17} {18 * index}) "
               f"[{{g}}entry]) ((_ extract {18 * index + 17} {18 * index}) [{{m}}entry])))"
               for index in range(8)]

# an order FIFO entry names at most one slice
ORDER_ONE_HOT = [f"(= (bvand ((_ extract {8 * index + 7} {8 * index}) [{{g}}u_merge.u_order_fifo.entry]) "
                 f"(bvsub ((_ extract {8 * index + 7} {8 * index}) [{{g}}u_merge.u_order_fifo.entry]) #x01)) #x00)"
                 for index in range(32)]

PROOFS = {
    # top survivor 16: bank 1 writes on the falling edge, half a cycle
    # before the read that the claim's forward already covers
    "top-16": {
        "pair": "claim_pair", "files": CLAIM_FILES,
        "edits": [CLAIM_RENAME, OWNER_RAM_RENAME,
                  ("fpk_claim.sv", "    fpk_owner_ram u_ram (",
                   "    fpk_owner_ram_mutant #(.INVERT_WRITE_CLOCK(bank == 1)) u_ram ("),
                  ("fpk_owner_ram.sv", ".wclk     (clk),", ".wclk     (INVERT_WRITE_CLOCK ? ~clk : clk),")],
        "loose": ["^" + re.escape(BANK_1) + r"\.(rdata_out|memory)$"],
        "relations": [
            # While the clock is low the mutant's bank 1 already holds the
            # write that the RTL makes at the next rising edge.
            f"(= [{{m}}{BANK_1}.memory] (ite (and (not [clk]) [{{g}}{BANK_1}.wen_in]) (store [{{g}}{BANK_1}.memory] "
            f"[{{g}}{BANK_1}.waddr_in] (bvor (bvand (select [{{g}}{BANK_1}.memory] [{{g}}{BANK_1}.waddr_in]) "
            f"(bvnot [{{g}}{BANK_1}.wmask_in])) (bvand [{{g}}{BANK_1}.wdata_in] [{{g}}{BANK_1}.wmask_in]))) "
            f"[{{g}}{BANK_1}.memory]))",
            STAGE_A_BANK,
        ] + [
            # a pixel read from bank 1 differs only where the forward replaces it
            f"(=> (and {STAGE_A_BANK_1} (= ((_ extract {pixel} {pixel}) [{{g}}u_claim.stage_a_forward]) #b0)) "
            f"(= ((_ extract {16 * pixel + 15} {16 * pixel}) [{{g}}{BANK_1}.rdata_out]) "
            f"((_ extract {16 * pixel + 15} {16 * pixel}) [{{m}}{BANK_1}.rdata_out])))"
            for pixel in range(4)
        ],
    },
    # top survivor 99, first half: slice 3's item queue with its clock gate
    # always open loads idle items above its count
    "top-99-queue": {
        "pair": "queue_pair", "files": QUEUE_FILES,
        "edits": [QUEUE_RENAME, QUEUE_PARAMETER,
                  ("fpk_item_queue.sv", QUEUE_ENABLE, ".enable     (ALWAYS_ENABLED | in_valid[0] | (count != '0)),")],
        "loose": [r"^(entry|u_gate\.u_icg\.enable_latched)$"],
        "relations": QUEUE_ITEMS,
    },
    # top survivor 99, second half: the merge's walk gives the same kills,
    # retires and pops whatever a queue shows in an item that it does not
    # flag valid, and the merge pops only items flagged valid, the first
    # before the second, which are the queue's input rules above
    "top-99-merge": {
        "pair": "merge_check", "files": MERGE_FILES,
        "edits": [MERGE_RENAME, MERGE_CHECK_PORTS, MERGE_POP_CHECK,
                  merge_second_walk("!head_valid[slice][index]")],
        "relations": ORDER_ONE_HOT,
    },
    # slice survivor 97: bank 1 is read whenever a home quad waits, whatever its bank
    "slice-97": {
        "pair": "claim_pair", "files": CLAIM_FILES,
        "edits": [CLAIM_RENAME, BANK_1_READ_ENABLE + ("(head_valid & head_home & (bank == 1 || head_bank == 2'(bank)))",)],
        "loose": BANK_1_READ_LOOSE,
        "relations": [
            # bank 1's read data is the same whenever stage B uses it
            f"(=> (and {STAGE_A_BANK_1}) (= [{{g}}{BANK_1}.rdata_out] [{{m}}{BANK_1}.rdata_out]))",
        ],
    },
    # controls, which change outputs and must fail
    "control-claim": {
        "pair": "claim_pair", "files": CLAIM_FILES, "control": True,
        "edits": [CLAIM_RENAME, BANK_1_READ_ENABLE + ("(bank != 1 && head_valid & head_home & head_bank == 2'(bank))",)],
        "loose": BANK_1_READ_LOOSE,
    },
    "control-queue": {
        "pair": "queue_pair", "files": QUEUE_FILES, "control": True,
        "edits": [QUEUE_RENAME, QUEUE_PARAMETER, ("fpk_item_queue.sv", QUEUE_ENABLE, ".enable     (in_valid[0]),")],
        "loose": [r"^(entry|u_gate\.u_icg\.enable_latched)$"],
        "relations": QUEUE_ITEMS,
    },
    "control-merge": {
        "pair": "merge_check", "files": MERGE_FILES, "control": True,
        "edits": [MERGE_RENAME, MERGE_CHECK_PORTS, MERGE_POP_CHECK, merge_second_walk("slice == 3 && index == 0")],
        "relations": ORDER_ONE_HOT,
    },
}

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch",
              "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def edit(proof, folder):
    """The edited copies of the proof's files."""
    texts = {}
    for name, old, new in proof["edits"]:
        text = texts.get(name) or (RTL / name).read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{name}: the text to replace occurs {text.count(old)} times: {old!r}")
        texts[name] = text.replace(old, new)
    paths = []
    for name, text in texts.items():
        path = folder / name.replace(".sv", "_mutant.sv")
        path.write_text(text)
        paths.append(path)
    return paths


def elaborate(proof, folder):
    """The design as SMT-LIB, and its registers and memories."""
    sources = [RTL / f"{name}.sv" for name in proof["files"]] + CELL_MODELS
    sources += edit(proof, folder) + [PAIRS / f"{proof['pair']}.sv"]
    (folder / "pair.ys").write_text("\n".join([
        f"read_slang --top {proof['pair']} -j 1 --single-unit --ignore-timing --ignore-assertions "
        + " ".join(str(path) for path in sources),
        "proc",
        "flatten",
        "memory -nomap -nordff",
        "opt_clean",
        "write_json registers.json",
        "clk2fflogic",
        "setundef -undriven -anyseq",
        "setundef -zero -init",
        "opt_clean",
        "write_smt2 -wires pair.smt2",
    ]) + "\n")
    if run(["yosys", "-q", "-l", "pair.log", "pair.ys"], folder, "yosys.log") != 0:
        raise SystemExit(f"yosys failed, see {folder / 'pair.log'}")

    module = json.loads((folder / "registers.json").read_text())["modules"][proof["pair"]]
    where = {}
    aliases = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0])):
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append(name)
                if not name.startswith("$"):
                    where.setdefault(bit, (name, len(net["bits"]), offset))
    registers = []
    memories = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            bits = [bit for bit in cell["connections"]["Q"] if bit in where]
            if bits:
                registers.append(([where[bit] for bit in bits], {name for bit in bits for name in aliases[bit]}))
        elif cell["type"].startswith("$mem"):
            memories.add(cell["parameters"]["MEMID"].lstrip("\\"))
    return registers, memories


def constraints(proof, registers, memories):
    """Constraints for yosys-smtbmc: the invariants and the property."""
    rtl, mutant = PREFIXES[proof["pair"]]

    def twin(name):
        return mutant + name[len(rtl):]

    def is_loose(names):
        return any(pattern.search(name[len(rtl):]) for pattern in loose for name in names if name.startswith(rtl))

    def bit_equal(name, width, offset):
        if width == 1:
            return f"(= [{name}] [{twin(name)}])"
        pick = f"(_ extract {offset} {offset})"
        return f"(= ({pick} [{name}]) ({pick} [{twin(name)}]))"

    loose = [re.compile(pattern) for pattern in proof.get("loose", [])]
    memory_pairs = [(name, twin(name)) for name in sorted(memories) if mutant and name.startswith(rtl)]
    lines = ["initial"] + [f"assume (= [{one}] [{other}])" for one, other in memory_pairs]

    # The clock is an input like any other, so its edges come at any step.
    lines += ["always", "assert (not [fault])"]
    for bits, names in registers:
        if mutant and bits[0][0].startswith(rtl) and not is_loose(names):
            lines.append("assert (and " + " ".join(bit_equal(*bit) for bit in bits) + ")")
    for one, other in memory_pairs:
        if not is_loose([one]):
            lines.append(f"assert (= [{one}] [{other}])")
    for relation in proof.get("relations", []):
        lines.append("assert " + relation.replace("{g}", rtl).replace("{m}", mutant or ""))
    return "\n".join(lines) + "\n"


def run(command, folder, log, timeout=None):
    """The command's exit code, or None when it ran out of time."""
    with open(folder / log, "w") as output:
        try:
            return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def prove(proof, folder, depth, timeout):
    """Whether the pair was proved, whether a trace from reset shows a fault, and how it went."""
    folder.mkdir(parents=True, exist_ok=True)
    registers, memories = elaborate(proof, folder)
    (folder / "pair.smtc").write_text(constraints(proof, registers, memories))
    common = ["yosys-smtbmc", "-s", "yices", "--smtc", "pair.smtc", "-t", str(depth)]
    base = run(common + ["pair.smt2"], folder, "base.log", timeout)
    step = run(common + ["-i", "pair.smt2"], folder, "induction.log", timeout) if base == 0 else None
    traced = base not in (0, None) and "failed: (not [fault])" in (folder / "base.log").read_text()
    words = {0: "passed", None: "no answer"}
    how = (f"{len(registers)} registers and {len(memories)} memories, base case of {depth} steps "
           f"{'shows a fault' if traced else words.get(base, 'failed')}, induction "
           f"{'not run' if base != 0 else words.get(step, 'failed')}")
    return base == 0 and step == 0, traced, how


def main():
    global RTL, CELL_MODELS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="folder for the work files")
    parser.add_argument("names", nargs="*", default=list(PROOFS), help="proofs to run, all by default")
    parser.add_argument("--depth", type=int, default=4, help="steps of the base case and of the induction")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each solver run")
    parser.add_argument("--rtl", type=Path, default=RTL, help="RTL folder, such as a patched copy in build/")
    options = parser.parse_args()

    RTL = options.rtl.resolve()
    CELL_MODELS = [CELL_MODELS[0], RTL / "macros" / "fakeregfile_64x64.v"]

    failed = 0
    for name in options.names:
        proof = PROOFS[name]
        proved, traced, how = prove(proof, options.out.resolve() / name, options.depth, options.timeout)
        if proof.get("control"):
            verdict = "PASS control shows a fault" if traced else "FAIL control shows no fault"
        else:
            verdict = "PASS proved" if proved else "FAIL not proved"
        failed += verdict.startswith("FAIL")
        print(f"{verdict} {name}: {how}", flush=True)
    print(f"{len(options.names) - failed} of {len(options.names)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

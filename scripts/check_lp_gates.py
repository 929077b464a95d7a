#!/usr/bin/env python3
"""Fails unless a synthesized netlist of the release 1.2 slice holds the
register-file clock gates that its ECO lays out: for each bank, one gate
cell named u_claim.g_bank[N].u_ram.u_read_gate.u_icg and one named
u_claim.g_bank[N].u_ram.u_write_gate.u_icg, each an instance of the gate
master, and no other instance of that master under a bank's u_ram."""

import argparse
import re
import sys

# An instance line of a structural netlist: master, then the instance name,
# escaped or plain, then the opening parenthesis of its connections
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
BANK_GATE = re.compile(r"^u_claim\.g_bank\[(\d+)\]\.u_ram\.(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--master", required=True, help="the clock gate cell")
    parser.add_argument("--banks", type=int, required=True, help="register-file banks of the slice")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"check_lp_gates: {error}")

    expected = {
        f"u_claim.g_bank[{bank}].u_ram.u_{port}_gate.u_icg"
        for bank in range(args.banks)
        for port in ("read", "write")
    }
    found = {}
    for master, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if master == args.master and BANK_GATE.match(name):
            found[name] = found.get(name, 0) + 1

    faults = []
    for name in sorted(expected):
        if name not in found:
            faults.append(f"no {args.master} named {name}")
        elif found[name] > 1:
            faults.append(f"{found[name]} instances named {name}")
    for name in sorted(set(found) - expected):
        faults.append(f"{args.master} {name} is not a register-file clock gate that the ECO lays out")

    for fault in faults:
        print(f"check_lp_gates: {args.netlist}: {fault}")
    if faults:
        print(f"check_lp_gates: FAIL, {len(expected & set(found))} of {len(expected)} gates found")
        return 1
    print(f"check_lp_gates: PASS, {len(expected)} register-file clock gates of {args.master} in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

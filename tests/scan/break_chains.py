#!/usr/bin/env python3
# ============================================================================
# break_chains.py : damaged copy of a netlist for the scan check
# ============================================================================

import argparse
import json
import re
import sys

FAULTS = [
    "chain 0: scan input of one flop tied low",
    "chain 1: scan enable of one flop tied low",
    "chains 2 and 3: scan inputs of two flops swapped",
]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"break chains: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"break chains: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"break chains: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the same netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        result = json.load(handle)
    members = {chain["in"]: chain["members"] for chain in result.get("chains", [])}
    for bit in range(4):
        if len(members.get(bit, [])) < 1000:
            raise SystemExit(f"break chains: chain {bit} of the reference is missing or short")
    with open(args.netlist) as handle:
        text = handle.read()

    # Chain 0 loses its scan input a third of the way along.
    text = set_pin(text, members[0][len(members[0]) // 3], "SI", "1'b0")

    # Chain 1 keeps its wiring, but one flop loads its functional input.
    text = set_pin(text, members[1][len(members[1]) // 2], "SE", "1'b0")

    # Chains 2 and 3 cross over at unequal depths.
    first = members[2][100]
    second = members[3][1000]
    first_net = pin_net(text, first, "SI")
    second_net = pin_net(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)

    with open(args.out, "w") as handle:
        handle.write(text)
    for fault in FAULTS:
        print(f"fault: {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

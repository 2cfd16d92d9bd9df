#!/usr/bin/env python3
# ============================================================================
# raise_slvt.py : DEF copy with masters renamed to SLVT
# ============================================================================

import argparse
import re
import sys

MASTER = re.compile(r"^(\s*-\s+\S+\s+)(\S+?)_ASAP7_75t_(R|L)(\s)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def component_lines(lines):
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            yield number, line


def main():
    parser = argparse.ArgumentParser(description="rename LVT and RVT masters to SLVT up to a share")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--share", type=float, required=True, help="SLVT share to reach, in percent")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()

    # Logic cells only, so the share is taken over what the check counts
    logic = []
    slvt = 0
    for number, line in component_lines(lines):
        words = line.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith(PHYSICAL):
            continue
        if words[2].endswith("_ASAP7_75t_SL"):
            slvt += 1
        elif MASTER.match(line):
            logic.append(number)
    total = slvt + len(logic)
    wanted = int(total * args.share / 100.0) + 1 - slvt
    if total == 0 or wanted > len(logic):
        print(f"cannot reach {args.share}% from {slvt} of {total} cells")
        return 1

    # Every k-th cell, so the renamed ones are spread over the block
    step = len(logic) / max(wanted, 1)
    renamed = 0
    for index in range(wanted):
        number = logic[int(index * step)]
        lines[number] = MASTER.sub(r"\1\2_ASAP7_75t_SL\4", lines[number], count=1)
        renamed += 1

    with open(args.copy, "w") as stream:
        stream.writelines(lines)
    print(f"renamed {renamed} masters: {slvt + renamed} of {total} cells SLVT "
          f"({100.0 * (slvt + renamed) / total:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

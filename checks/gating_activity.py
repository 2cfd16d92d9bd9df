#!/usr/bin/env python3
# ============================================================================
# gating_activity.py : SRAM accesses and gate duty from a workload run
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SRAM_LINE = re.compile(r"^SRAM (\S+)\.u_macro\.u_access_counter edges (\d+) reads (\d+) writes (\d+)$")
GATE_LINE = re.compile(r"^GATE (\S+)\.u_enable_counter cycles (\d+) enabled (\d+)$")
CYCLES    = re.compile(r"^throughput window|^BENCH (PASS|FAIL)$")


class ActivityError(Exception):
    pass


def group_name(path):
    path = re.sub(r"^psa_tb\.dut\.", "", path)
    return re.sub(r"\[\d+\]", "[*]", path)


def read_log(path):
    srams = []
    gates = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("SRAM "):
                match = SRAM_LINE.match(line)
                if not match:
                    raise ActivityError(f"unread line: {line}")
                srams.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
            elif line.startswith("GATE "):
                match = GATE_LINE.match(line)
                if not match:
                    raise ActivityError(f"unread line: {line}")
                gates.append((match.group(1), int(match.group(2)), int(match.group(3))))
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    if verdict != "BENCH PASS":
        raise ActivityError(f"the workload run gave {verdict or 'no verdict'}")
    if not srams or not gates:
        raise ActivityError("no SRAM or gate counts in the log")
    return srams, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run with the counters bound in")
    arguments = parser.parse_args()
    try:
        srams, gates = read_log(arguments.log)
    except (ActivityError, OSError) as error:
        print(f"gating_activity: {error}", file=sys.stderr)
        return 1

    # Every counter counts the edges of the free clock at its gate's input,
    # so the gates' cycle count is the workload's.
    cycles = max(count for _, count, _ in gates)

    print(f"Workload: {cycles} cycles of clk\n")
    print(f"{'SRAM':58s} {'reads':>7s} {'writes':>7s} {'accessed %':>10s}")
    for path, _, reads, writes in sorted(srams):
        name = re.sub(r"^psa_tb\.dut\.", "", path)
        print(f"{name:58s} {reads:7d} {writes:7d} {100 * (reads + writes) / cycles:10.1f}")

    groups = defaultdict(lambda: [0, 0, 0])
    for path, count, enabled in gates:
        group = groups[group_name(path)]
        group[0] += 1
        group[1] += count
        group[2] += enabled
    print(f"\n{'clock gate':58s} {'gates':>5s} {'enable on %':>11s}")
    for name, (count, total, enabled) in sorted(groups.items()):
        print(f"{name:58s} {count:5d} {100 * enabled / total:11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

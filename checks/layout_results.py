#!/usr/bin/env python3
# ============================================================================
# layout_results.py : slack and router violations of each routed level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(
    r"^Final: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps, router violations ([0-9]+)$")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("logs", nargs="+", help="LEVEL=recover.log")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = 0
    opened = 0
    for entry in args.logs:
        level, _, log = entry.partition("=")
        path = Path(log)
        if not path.is_file():
            print(f"{level:14s} FAIL: {log} is missing")
            failed += 1
            continue
        results = [RESULT.match(line) for line in path.read_text().splitlines()]
        results = [match for match in results if match]
        if not results:
            print(f"{level:14s} FAIL: no result line in {log}")
            failed += 1
            continue
        setup, hold, violations = results[-1].groups()
        setup = float(setup)
        hold = float(hold)
        violations = int(violations)
        faults = []
        waived = []
        if setup < 0 or hold < 0:
            if f"{level}:slack" in listed or f"layout-results:{level}" in listed:
                waived.append("negative slack")
            else:
                faults.append("negative slack")
        if violations > 0:
            if f"{level}:routing" in listed:
                waived.append("router violations")
            else:
                faults.append("router violations")
        if faults:
            verdict = "FAIL: " + ", ".join(faults)
        elif waived:
            verdict = "open, listed in the pending list: " + ", ".join(waived)
        else:
            verdict = "PASS"
        print(f"{level:14s} setup {setup:7.1f} ps  hold {hold:7.1f} ps  "
              f"violations {violations:5d}  {verdict}")
        failed += bool(faults)
        opened += bool(waived) and not faults

    print(f"layout results: {len(args.logs) - failed - opened} passed, {opened} open and listed, "
          f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

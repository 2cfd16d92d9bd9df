#!/usr/bin/env python3
# ============================================================================
# raise_ir.py : sign-off report copy with a larger IR drop
# ============================================================================

import argparse
import json
import re
import sys

DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % (.*?), ([-+0-9.eE]+) mV\b")


def main():
    parser = argparse.ArgumentParser(description="raise the IR drop of every supply net in a report")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--points", type=float, required=True, help="percent of the supply to add")
    args = parser.parse_args()

    with open(args.source) as stream:
        report = json.load(stream)

    # Each net keeps its own supply, taken from its drop in mV over its drop in percent
    raised = []
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP_TEXT.match(item["text"])
        if not match:
            print(f"raise_ir: cannot read {item['name']}: {item['text']!r}")
            return 1
        pct, mv = float(match.group(1)), float(match.group(3))
        supply_mv = 100.0 * mv / pct
        new_pct = pct + args.points
        new_mv = new_pct * supply_mv / 100.0
        item["text"] = f"{new_pct:.5g} % {match.group(2)}, {new_mv:.3g} mV" + item["text"][match.end():]
        raised.append((new_pct, new_mv))
    if not raised:
        print(f"raise_ir: {args.source} has no drop items")
        return 1

    worst_pct, worst_mv = max(raised)
    report["figures"]["ir_drop_pct"] = worst_pct
    report["figures"]["ir_drop_mv"] = worst_mv

    with open(args.copy, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"raise_ir: {len(raised)} nets raised by {args.points:g} points, worst now {worst_pct:.4g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())

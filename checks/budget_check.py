#!/usr/bin/env python3
# ============================================================================
# budget_check.py : flat timing of every partition pin against its budget
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_report import ReadError, budget, family, port_figures, read_budgets, read_session, table, ps  # noqa: E402


def pin_rows(flat_setup, flat_hold, alone, instance, entries, mode, problems):
    """Figures of one instance's pins, taken back from the cells to the pins."""
    rows = []
    for (owner, port), record in sorted(flat_setup["ports"].items()):
        if owner != instance:
            continue
        direction = record[0]
        _, figure, _, slack_late, _ = port_figures(flat_setup, owner, port)
        if figure is None:
            continue
        limits = budget(entries, port, direction, mode)
        if limits is None:
            problems.append(f"{mode}: {instance}/{port} has no budget")
            continue
        wire = alone["wires"].get(port)
        if wire is None:
            problems.append(f"{mode}: no wire figure for {port} in the partition's own session")
            continue
        hold = flat_hold["ports"].get((owner, port))
        hold_slack = None if hold is None else hold[6]
        rows.append({"port": port, "direction": direction, "budget": limits[1], "pin": figure - wire,
                     "slack": slack_late, "hold": hold_slack})
    return rows


def alone_slacks(alone, entries, mode):
    worst = {}
    for (owner, port), record in alone["ports"].items():
        direction = record[0]
        slack = record[5]
        if slack is None:
            continue
        key = (family(port), direction, budget(entries, port, direction, mode))
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Partition pins against their budgets, timed flat")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=LEVEL")
    parser.add_argument("--budgets", action="append", default=[], help="LEVEL=CONFIGURATION.toml")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    partitions = [item.split("=", 1) for item in arguments.partition]
    budget_files = dict(item.split("=", 1) for item in arguments.budgets)
    problems = []
    misses = []
    sections = []

    try:
        entries = {level: read_budgets(budget_files[level]) for _, level in partitions}
        for mode in arguments.modes:
            flat_setup = read_session(os.path.join(arguments.folder, f"flat_{mode}_{arguments.setup_corner}.tsv"))
            flat_hold = read_session(os.path.join(arguments.folder, f"flat_{mode}_{arguments.hold_corner}.tsv"))
            rows = []
            for instance, level in partitions:
                alone = read_session(os.path.join(arguments.folder, f"{level}_{mode}_{arguments.setup_corner}.tsv"))
                reference = alone_slacks(alone, entries[level], mode)
                pins = pin_rows(flat_setup, flat_hold, alone, instance, entries[level], mode, problems)
                if not pins:
                    problems.append(f"{mode}: no timed pin of {instance}")
                groups = {}
                for pin in pins:
                    groups.setdefault((family(pin["port"]), pin["direction"], pin["budget"]), []).append(pin)
                for (label, direction, limit), members in sorted(groups.items()):
                    worst = max(members, key=lambda pin: pin["pin"])
                    slacks = [pin["slack"] for pin in members if pin["slack"] is not None]
                    holds = [pin["hold"] for pin in members if pin["hold"] is not None]
                    hold = min(holds) if holds else None
                    alone_slack = reference.get((label, direction, (0, limit)))
                    needed = None
                    if slacks and alone_slack is not None:
                        needed = limit + alone_slack - min(slacks)
                    result = "pass"
                    if worst["pin"] > limit:
                        result = "FAIL"
                        misses.append(f"{mode}: {instance} {label} ({direction}) at {worst['port']}: "
                                      f"{worst['pin']:.1f} ps at the pin against a budget of {limit} ps")
                    if hold is None:
                        result = "FAIL"
                        misses.append(f"{mode}: {instance} {label} ({direction}) has no hold figure at "
                                      f"{arguments.hold_corner}")
                    elif hold <= 0:
                        result = "FAIL"
                        worst_hold = min((pin for pin in members if pin["hold"] is not None), key=lambda pin: pin["hold"])
                        misses.append(f"{mode}: {instance} {label} ({direction}) at {worst_hold['port']}: "
                                      f"hold {hold:.1f} ps at {arguments.hold_corner}")
                    rows.append([instance, label, direction, len(members), limit, ps(worst["pin"]),
                                 ps(worst["pin"] - limit, signed=True), worst["port"], ps(needed), ps(hold), result])
            sections.append(f"{mode} mode, setup at {arguments.setup_corner}, hold at {arguments.hold_corner}\n\n"
                            + table(["Instance", "Group", "Dir", "Pins", "Budget", "At pin", "Over", "Worst pin",
                                     "Needed", "Hold", "Result"], rows, "lllrrrrlrrl"))
    except (ReadError, KeyError, OSError) as error:
        problems.append(str(error))

    text = ["Partition pins against their budgets, from flat timing", "",
            "At pin is the latest arrival at an input pin, or the time still needed",
            "after an output pin, from the mean clock arrival at the instance's",
            "registers. It is the flat figure at the cell inside less the",
            "partition's own wire, as timed alone. Needed is the budget at which the",
            "partition alone would show the worst flat setup slack of the group.",
            "Hold is the worst flat hold slack through the group. All in ps.", ""]
    text += [section + "\n" for section in sections]
    if misses or problems:
        text += ["Misses:"] + [f"  {line}" for line in misses + problems]
        verdict = "budget-conformance: FAIL"
    else:
        verdict = "budget-conformance: every pin within its budget, hold positive"
    text.append(verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for line in misses + problems:
        print(f"budget-conformance: {line}")
    print(verdict)
    return 1 if misses or problems else 0


if __name__ == "__main__":
    sys.exit(main())

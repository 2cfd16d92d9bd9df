#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by kind, unit and register group
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL   = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_NAME  = re.compile(r"^(clkbuf|clkload|sram_clock_buffer|partition_clock_buffer|clock_)")
BIT_INDEX  = re.compile(r"\[\d+\]")


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def kind_of(name, cell, blocks):
    if cell in blocks:
        return "partition"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if TREE_NAME.search(name):
        return "clock tree"
    if PHYSICAL.search(cell):
        return "physical"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    path = name.split(".")
    unit = path[0]
    if len(path) > 2 and re.search(r"\[\d+\]$", unit):
        unit = f"{unit}.{path[1]}"
    if len(path) == 1 or "$" in unit or unit.startswith("_"):
        return "(top of level)"
    return unit


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return BIT_INDEX.sub("[*]", name)


def read_instances(path, blocks, additions):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not set(("instance", "cell") + FIELDS) <= set(reader.fieldnames):
            raise BreakdownError(f"{path}: not an instance power table")
        for line, row in enumerate(reader, start=2):
            try:
                values = {field: float(row[field]) for field in FIELDS}
            except (TypeError, ValueError):
                raise BreakdownError(f"{path}:{line}: unreadable figures")
            # Sign-off adds power.macro_mw to each instance of a macro after
            # the table is written, as internal power.
            if row["cell"] in additions:
                values["internal_w"] += additions[row["cell"]] * 1e-3
                values["total_w"] += additions[row["cell"]] * 1e-3
            values["instance"] = row["instance"]
            values["cell"] = row["cell"]
            values["kind"] = kind_of(row["instance"], row["cell"], blocks)
            rows.append(values)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def add(total, row):
    for field in FIELDS:
        total[field] += row[field]


def milliwatts(total):
    return [f"{total[field] * 1e3:.2f}" for field in FIELDS]


def print_table(title, header, lines):
    print(f"\n{title}\n")
    widths = [max(len(str(line[i])) for line in [header] + lines) for i in range(len(header))]
    for line in [header] + lines:
        print("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                        for i, cell in enumerate(line)))


def breakdown(rows, level_mw, partition_mw, share_pct, top_groups):
    by_kind = defaultdict(lambda: defaultdict(float))
    by_unit = defaultdict(lambda: defaultdict(float))
    for row in rows:
        add(by_kind[row["kind"]], row)
        add(by_unit[(unit_of(row["instance"]), row["kind"])], row)

    # The table gives a hardened partition no figures of its own. Sign-off
    # counts each with its own run's power, which is then what the level's
    # power leaves over, all of it as the partitions' macro power.
    if "partition" in by_kind:
        if level_mw is None or partition_mw is None:
            raise BreakdownError("a level with partitions needs the report's power_mw and macro_power_mw")
        cells_w = sum(values["total_w"] for kind, values in by_kind.items() if kind != "partition")
        left_w = level_mw * 1e-3 - cells_w
        if abs(left_w * 1e3 - partition_mw) > 0.01 * partition_mw:
            raise BreakdownError(f"the partitions take {left_w * 1e3:.2f} mW of the level, "
                                 f"sign-off's macro power is {partition_mw:.2f} mW")
        by_kind["partition"]["total_w"] = left_w
        by_kind["partition"]["internal_w"] = left_w

    total = defaultdict(float)
    for values in by_kind.values():
        for field in FIELDS:
            total[field] += values[field]
    level_w = total["total_w"]
    if level_mw is not None and abs(level_w * 1e3 - level_mw) > 0.01 * level_mw:
        raise BreakdownError(f"instances add up to {level_w * 1e3:.2f} mW, sign-off gives {level_mw:.2f} mW")

    header = ["kind", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    lines = [[kind] + milliwatts(values) + [f"{100 * values['total_w'] / level_w:.1f}"]
             for kind, values in sorted(by_kind.items(), key=lambda item: -item[1]["total_w"])]
    lines.append(["all"] + milliwatts(total) + ["100.0"])
    print_table("Power by kind", header, lines)

    units = defaultdict(lambda: defaultdict(float))
    for (unit, kind), values in by_unit.items():
        units[unit]["total"] += values["total_w"]
        units[unit][kind] += values["total_w"]
    kinds = ["macro", "clock tree", "clock gate", "sequential", "combinational", "partition"]
    kinds = [kind for kind in kinds if kind in by_kind]
    header = ["unit"] + [f"{kind} mW" for kind in kinds] + ["total mW", "share %"]
    lines = []
    for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"]):
        if values["total"] < 0.001 * level_w:
            continue
        lines.append([unit] + [f"{values[kind] * 1e3:.2f}" for kind in kinds]
                     + [f"{values['total'] * 1e3:.2f}", f"{100 * values['total'] / level_w:.1f}"])
    print_table("Power by unit (units under 0.1% left out)", header, lines)

    # A register group's clock power is its flops' internal power and their
    # share of the clock tree, counted by flop.
    flops = [row for row in rows if row["kind"] == "sequential"]
    if flops:
        tree_w = by_kind["clock tree"]["total_w"] + by_kind["clock gate"]["total_w"]
        tree_per_flop = tree_w / len(flops)
        groups = defaultdict(lambda: {"count": 0, "internal": 0.0, "total": 0.0})
        for row in flops:
            group = groups[register_group(row["instance"])]
            group["count"] += 1
            group["internal"] += row["internal_w"]
            group["total"] += row["total_w"]
        header = ["register group", "flops", "internal mW", "clock mW", "clock share %"]
        lines = []
        for name, group in sorted(groups.items(), key=lambda item: -item[1]["internal"]):
            clock_w = group["internal"] + group["count"] * tree_per_flop
            share = 100 * clock_w / level_w
            if share < share_pct:
                continue
            lines.append([name, group["count"], f"{group['internal'] * 1e3:.2f}",
                          f"{clock_w * 1e3:.2f}", f"{share:.2f}"])
        print_table(f"Register groups whose clock power is at least {share_pct}% of the level "
                    f"({len(flops)} flops, tree {tree_w * 1e3:.2f} mW, "
                    f"{tree_per_flop * 1e6:.2f} uW a flop)", header, lines[:top_groups])
        if not lines:
            print("  none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the sum must match")
    parser.add_argument("--blocks", nargs="*", default=[], help="cell names of hardened partitions")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="CELL=MW",
                        help="power.macro_mw of the level's configuration, added to each instance")
    parser.add_argument("--share", type=float, default=1.0, help="register groups at or above this percentage")
    parser.add_argument("--groups", type=int, default=40)
    arguments = parser.parse_args()

    try:
        level_mw = None
        partition_mw = None
        if arguments.report:
            report = json.loads(Path(arguments.report).read_text())
            figures = report.get("figures", {})
            if "power_mw" not in figures:
                raise BreakdownError(f"{arguments.report}: no power_mw")
            level_mw = float(figures["power_mw"])
            partition_mw = figures.get("macro_power_mw")
        additions = {}
        for entry in arguments.macro_mw:
            cell, _, value = entry.partition("=")
            try:
                additions[cell] = float(value)
            except ValueError:
                raise BreakdownError(f"--macro-mw {entry}: not CELL=MW")
        rows = read_instances(arguments.instances, set(arguments.blocks), additions)
        breakdown(rows, level_mw, partition_mw, arguments.share, arguments.groups)
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

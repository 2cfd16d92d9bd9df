#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : IR drop summed over the levels, and SRAM power
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % .*?, ([-+0-9.eE]+) mV\b")
RAIL_LIMIT = re.compile(r"IR-drop limit of ([0-9.]+)% per rail")
SRAM_FIGURE = re.compile(r"([0-9.]+) mW for each ``(\w+)``")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------

def read_power_section(path):
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines[:-1]):
        if re.fullmatch(r"\d+ Power", line.strip()) and re.fullmatch(r"=+", lines[number + 1].strip()):
            title = line.strip()
            body = []
            for following, text in enumerate(lines[number + 2:], number + 2):
                if following + 1 < len(lines) and re.fullmatch(r"=+", lines[following + 1].strip()) and text.strip():
                    break
                body.append(text)
            return title, " ".join(" ".join(body).split())
    raise CheckError(f"{path}: no section titled Power")


def read_specification(path):
    title, text = read_power_section(path)
    limit = RAIL_LIMIT.search(text)
    if not limit:
        raise CheckError(f"{path}: section {title} gives no IR-drop limit per rail")
    figures = {macro: float(power) for power, macro in SRAM_FIGURE.findall(text)}
    if not figures:
        raise CheckError(f"{path}: section {title} gives no SRAM power")
    return title, float(limit.group(1)), figures


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

def read_share(limits_dir, level):
    path = Path(limits_dir) / f"{level}.limits.toml"
    with open(path, "rb") as stream:
        limits = tomllib.load(stream).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{path}: no ir_drop_pct under [limits]")
    return float(limits["ir_drop_pct"])


def read_drops(run, level):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise CheckError(f"{level}: no sign-off report ({path})")
    report = json.loads(path.read_text())
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CheckError(f"{level}: {path} has no figure ir_drop_pct")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{level}: {path} has no ir check")

    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        values = DROP_TEXT.match(item.get("text", ""))
        if not values:
            raise CheckError(f"{level}: cannot read item {item['name']}: {item.get('text')!r}")
        drops[name.group(1)] = (float(values.group(1)), float(values.group(2)))
    if not drops:
        raise CheckError(f"{level}: {path} has no drop item for any supply net")

    # The items are rounded, so they need only agree with the figure
    worst = max(pct for pct, _ in drops.values())
    if abs(worst - figure) > 0.001 + 1e-4 * figure:
        raise CheckError(f"{level}: worst drop of the items ({worst:g} %) is not the figure ({figure:g} %)")
    return drops


def read_sram_power(run, level, figures, expected):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        raise CheckError(f"{level}: no instance power ({path})")
    rows = []
    with open(path, newline="") as stream:
        table = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(table.fieldnames or [])
        if missing:
            raise CheckError(f"{level}: {path} lacks the columns {', '.join(sorted(missing))}")
        for row in table:
            if row["cell"] in figures:
                try:
                    power = float(row["total_w"]) * 1000.0
                except ValueError:
                    raise CheckError(f"{level}: {path}: no power for {row['instance']}: {row['total_w']!r}")
                rows.append((row["instance"], row["cell"], power))
    missing = expected - {cell for _, cell, _ in rows}
    if missing:
        raise CheckError(f"{level}: {path} has no instance of {', '.join(sorted(missing))}")
    return rows


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR drop of the top and each partition, summed per rail")
    parser.add_argument("--spec", required=True, help="the specification")
    parser.add_argument("--limits", required=True, help="folder of the levels' limits files")
    parser.add_argument("--designs", default="designs", help="folder of the level descriptions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off output of a level, in place of build/LEVEL/signoff")
    args = parser.parse_args()

    runs = {level: Path("build") / level / "signoff" for level in [args.top] + args.partition}
    for entry in args.run:
        level, _, folder = entry.partition("=")
        if level not in runs or not folder:
            print(f"FAIL --run {entry}: not LEVEL=DIR for a level of this check")
            return 1
        runs[level] = Path(folder)

    failed = 0

    try:
        title, rail_limit, sram_figures = read_specification(args.spec)
        shares = {level: read_share(args.limits, level) for level in runs}
    except (OSError, ValueError, tomllib.TOMLDecodeError, CheckError) as error:
        print(f"FAIL {error}")
        print("IR SUM FAIL")
        return 1

    drops = {}
    for level, run in runs.items():
        try:
            drops[level] = read_drops(run, level)
        except (OSError, ValueError, CheckError) as error:
            print(f"FAIL {error}")
            failed += 1

    # Drops per level
    print(f"IR drop per rail, limit {rail_limit:g} % of the supply (specification, section {title})")
    print()
    print(f"{'level':<14} {'net':<5} {'drop_pct':>9} {'drop_mv':>8} {'share_pct':>10}")
    for level in runs:
        for net, (pct, mv) in sorted(drops.get(level, {}).items()):
            print(f"{level:<14} {net:<5} {pct:>9.4f} {mv:>8.2f} {shares[level]:>10g}")

    # Top and partition together
    print()
    print(f"{'levels':<30} {'net':<5} {'top_pct':>8} {'part_pct':>9} {'sum_pct':>8} {'limit':>6}  verdict")
    for partition in args.partition:
        pair = f"{args.top} + {partition}"
        if shares[args.top] + shares[partition] > rail_limit + 1e-9:
            print(f"{pair:<30} {'-':<5} shares {shares[args.top]:g} + {shares[partition]:g} % "
                  f"exceed the rail limit  FAIL")
            failed += 1
        if args.top not in drops or partition not in drops:
            print(f"{pair:<30} {'-':<5} {'-':>8} {'-':>9} {'-':>8} {rail_limit:>6g}  FAIL (no drop)")
            failed += 1
            continue
        nets = sorted(set(drops[args.top]) | set(drops[partition]))
        for net in nets:
            if net not in drops[args.top] or net not in drops[partition]:
                side = args.top if net not in drops[args.top] else partition
                print(f"{pair:<30} {net:<5} {'-':>8} {'-':>9} {'-':>8} {rail_limit:>6g}  FAIL ({side} has no {net})")
                failed += 1
                continue
            top_pct = drops[args.top][net][0]
            part_pct = drops[partition][net][0]
            total = top_pct + part_pct
            verdict = "PASS" if total <= rail_limit else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"{pair:<30} {net:<5} {top_pct:>8.4f} {part_pct:>9.4f} {total:>8.4f} {rail_limit:>6g}  {verdict}")

    # SRAM power
    print()
    print("SRAM power on the workload against the specification's figure")
    print()
    print(f"{'level':<14} {'instance':<44} {'macro':<17} {'model_mw':>9} {'spec_mw':>8}  model")
    for partition in args.partition:
        try:
            design = json.loads((Path(args.designs) / f"{partition}.json").read_text())
            expected = set(design.get("macros", [])) & set(sram_figures)
            rows = read_sram_power(runs[partition], partition, sram_figures, expected)
        except (OSError, ValueError, CheckError) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        if not rows:
            print(f"FAIL {partition}: no SRAM instances")
            failed += 1
        for instance, cell, power in rows:
            spec = sram_figures[cell]
            relation = "above" if power > spec else "below" if power < spec else "equal"
            print(f"{partition:<14} {instance:<44} {cell:<17} {power:>9.3f} {spec:>8g}  {relation}")

    print()
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

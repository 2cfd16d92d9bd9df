#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cells by type, and their reach
# ============================================================================

import argparse
import os
import re
import subprocess
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plan(settings, level):
    script = (
        f"source {{{settings}}}\n"
        "puts $spare_prefix\n"
        "puts [join $spare_group]\n"
        "puts $spare_distance\n"
        "puts [list $spare_share_min $spare_share_max]\n"
        f"puts [join $spare_logic({level}) \\x1f]\n"
        "puts [join $cell_lefs]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if len(lines) != 6:
        raise CheckError(f"settings: expected 6 lines, got {len(lines)}")
    group = lines[1].split()
    if not group or len(group) % 2:
        raise CheckError("settings: spare_group is not a list of type and master pairs")
    share = [float(value) for value in lines[3].split()]
    return {
        "prefix": lines[0].strip(),
        "types": dict(zip(group[0::2], group[1::2])),
        "distance": float(lines[2]),
        "share": share,
        "logic": [re.compile(pattern.strip("{}")) for pattern in lines[4].split("\x1f")],
        "lefs": lines[5].split(),
    }


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def components(def_file):
    units = None
    cells = []
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise CheckError(f"{def_file}: no UNITS")
    units = float(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise CheckError(f"{def_file}: no COMPONENTS section")
    for entry in text[start:end].split(";")[1:]:
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not placed:
            raise CheckError(f"{def_file}: {fields[1]} is not placed")
        cells.append({
            "name": fields[1].replace("\\", ""),
            "master": fields[2],
            "status": placed.group(1),
            "x": int(placed.group(2)) / units,
            "y": int(placed.group(3)) / units,
        })
    return cells


def synthesized_cells(netlist):
    with open(netlist) as handle:
        return len(re.findall(r"^\s+\w+_ASAP7_75t_\w+\s", handle.read(), re.M))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(level, settings, def_file, netlist):
    spec = plan(settings, level)
    sizes = cell_sizes(spec["lefs"])
    cells = components(def_file)
    failures = []

    def centre(cell):
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        return cell["x"] + width / 2, cell["y"] + height / 2

    # Spares by type
    by_type = {kind: [] for kind in spec["types"]}
    groups = {}
    name_rule = re.compile(re.escape(spec["prefix"]) + r"(g\d+)_(\w+)$")
    for cell in cells:
        if not cell["name"].startswith(spec["prefix"]):
            continue
        match = name_rule.match(cell["name"])
        if not match or match.group(2) not in spec["types"]:
            failures.append(f"{cell['name']} is no spare of the plan")
            continue
        kind = match.group(2)
        if cell["master"] != spec["types"][kind]:
            failures.append(f"{cell['name']} is {cell['master']}, the plan has {spec['types'][kind]}")
        if cell["status"] != "FIXED":
            failures.append(f"{cell['name']} is {cell['status']}, not fixed")
        by_type[kind].append(centre(cell))
        groups.setdefault(match.group(1), set()).add(kind)
    incomplete = [name for name, kinds in groups.items() if kinds != set(spec["types"])]
    if incomplete:
        failures.append(f"{len(incomplete)} groups lack a type, first {sorted(incomplete)[0]}")

    spare_count = sum(len(found) for found in by_type.values())
    synthesized = synthesized_cells(netlist)
    if synthesized == 0:
        raise CheckError(f"{netlist}: no cells")
    share = 100.0 * spare_count / synthesized
    low, high = spec["share"]
    if not low <= share <= high:
        failures.append(f"{spare_count} spares are {share:.2f}% of {synthesized} synthesized cells, "
                        f"outside {low} to {high}%")

    # Named logic
    registers = []
    for cell in cells:
        if cell["name"].startswith(spec["prefix"]) or not re.match(r"^(DFF|SDF)", cell["master"]):
            continue
        if any(pattern.search(cell["name"]) for pattern in spec["logic"]):
            registers.append((cell["name"], centre(cell)))
    if not registers:
        failures.append("no register of the named logic")

    print(f"{level}: {len(groups)} groups, {spare_count} spares, {share:.2f}% of {synthesized} synthesized cells, "
          f"{len(registers)} registers of the named logic, limit {spec['distance']:.1f} um")
    print(f"  {'type':<11} {'master':<24} {'count':>5} {'worst um':>9} {'beyond':>7}  worst register")
    for kind, master in spec["types"].items():
        places = by_type[kind]
        worst = 0.0
        worst_name = "-"
        beyond = 0
        for name, (x, y) in registers:
            if not places:
                break
            distance = min(abs(x - px) + abs(y - py) for px, py in places)
            if distance > spec["distance"]:
                beyond += 1
            if distance > worst:
                worst = distance
                worst_name = name
        if not places:
            failures.append(f"no spare of type {kind}")
            print(f"  {kind:<11} {master:<24} {0:>5} {'-':>9} {'-':>7}")
            continue
        if beyond:
            failures.append(f"{beyond} registers lie beyond {spec['distance']:.1f} um of a {kind}, "
                            f"worst {worst_name} at {worst:.1f} um")
        print(f"  {kind:<11} {master:<24} {len(places):>5} {worst:>9.1f} {beyond:>7}  {worst_name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="spare cells by type, and their reach")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    try:
        for path in (args.settings, args.def_file, args.netlist):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        failures = check(args.level, args.settings, args.def_file, args.netlist)
    except (CheckError, OSError, ValueError) as error:
        print(f"spare-check {args.level}: ERROR {error}")
        return 2
    for failure in failures:
        print(f"  FAIL: {failure}")
    print(f"spare-check {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

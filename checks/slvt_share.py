#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT standard cells in placed DEFs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes from the kit's LEF
# ----------------------------------------------------------------------------

def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "CLASS" and macro is not None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None
    if not classes:
        raise CheckError("no cell classes found in the LEF files")
    return classes


def classify(master, classes, macros):
    if master in classes:
        cell_class = classes[master]
        if cell_class == "CORE SPACER":
            return "fill"
        if cell_class == "CORE WELLTAP":
            return "tap"
        if cell_class.split()[0] != "CORE":
            raise CheckError(f"{master} has class {cell_class}, not a core cell")
        if not VT_SUFFIX.search(master):
            raise CheckError(f"{master} has no threshold suffix")
        return "standard"
    if master in macros:
        return "macro"
    raise CheckError(f"{master} is neither a kit cell nor a macro of the level")


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

def read_components(path):
    design = None
    declared = None
    masters = []
    expect = None
    done = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            for word in words:
                if expect == "name":
                    expect = "master"
                elif expect == "master":
                    masters.append(word)
                    expect = None
                elif word == "-":
                    expect = "name"
                elif word == "END":
                    done = True
                    break
            if done:
                break
    if design is None:
        raise CheckError(f"{path}: no DESIGN statement")
    if declared is None or not done:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if len(masters) != declared:
        raise CheckError(f"{path}: {len(masters)} components read, {declared} declared")
    return design, masters


# ----------------------------------------------------------------------------
# Share of each level
# ----------------------------------------------------------------------------

def measure(path, classes, designs):
    design, masters = read_components(path)
    design_file = designs / f"{design}.json"
    if not design_file.is_file():
        raise CheckError(f"{path}: no {design_file} for design {design}")
    macros = set(json.loads(design_file.read_text()).get("macros", []))

    counts = {"standard": 0, "slvt": 0, "fill": 0, "tap": 0, "macro": 0}
    for master in masters:
        kind = classify(master, classes, macros)
        counts[kind] += 1
        if kind == "standard" and master.endswith("_ASAP7_75t_SL"):
            counts["slvt"] += 1
    if counts["standard"] == 0:
        raise CheckError(f"{path}: no standard cells")
    return design, counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each DEF")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of each level")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of the kit")
    parser.add_argument("--designs", default="designs", help="folder of the level descriptions")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
    except OSError as error:
        print(f"FAIL {error.filename}: {error.strerror}")
        return 1
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    print(f"{'level':<14} {'cells':>7} {'SLVT':>7} {'share':>7}  {'taps':>6} {'fill':>6} {'macros':>6}  verdict")
    for path in args.defs:
        try:
            design, counts = measure(path, classes, Path(args.designs))
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed += 1
            continue
        except (ValueError, CheckError) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        share = 100.0 * counts["slvt"] / counts["standard"]
        verdict = "pass" if share <= args.limit else "FAIL"
        if verdict != "pass":
            failed += 1
        print(f"{design:<14} {counts['standard']:>7} {counts['slvt']:>7} {share:>6.2f}%  "
              f"{counts['tap']:>6} {counts['fill']:>6} {counts['macro']:>6}  {verdict}")

    print(f"limit {args.limit:g}% of standard cells at each level")
    print(f"{len(args.defs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

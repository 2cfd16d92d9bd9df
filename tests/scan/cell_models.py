#!/usr/bin/env python3
# ============================================================================
# cell_models.py : run-time cell models for every threshold voltage
# ============================================================================

import argparse
import glob
import os
import re
import sys

from scan_netlist import NetlistError, flow_settings, read_lefs

MODULE = re.compile(r"^module\s+(\w+)", re.M)
VARIANTS = ("R", "L", "SL")

# Register outputs settle this long after the clock edge (ns, the models'
# own unit). With the clock tree at zero delay, a register behind more
# clock buffers than its neighbour would otherwise take the neighbour's new
# value in the same edge.
CLOCK_TO_OUTPUT = "0.05"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--own", nargs="*", default=[], help="project models that take precedence")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit_models, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"cell models: FAIL: no RVT models in {args.kit_models}")
        return 1

    own = set()
    for path in args.own:
        with open(path) as handle:
            own.update(MODULE.findall(handle.read()))

    text = []
    for path in sources:
        with open(path) as handle:
            source = handle.read()
        if "_SEQ_" in path:
            source, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ",
                                    source, flags=re.M)
            if count == 0:
                print(f"cell models: FAIL: no register outputs found in {path}")
                return 1
        text.append(source)
    kit = "\n".join(text)

    # Every module once a threshold voltage, leaving out the project's own
    modules = re.split(r"(?=^`celldefine)", kit, flags=re.M)
    output = []
    defined = set()
    for variant in VARIANTS:
        for part in modules:
            renamed = part.replace("_ASAP7_75t_R", f"_ASAP7_75t_{variant}")
            names = MODULE.findall(renamed)
            if any(name in own for name in names):
                renamed = re.sub(r"^module\s.*?^endmodule\s*$", "", renamed, flags=re.M | re.S)
            defined.update(name for name in MODULE.findall(renamed))
            output.append(renamed)
    defined.update(own)

    # Cells with supply pins only (taps, fillers, decaps) are empty shells.
    try:
        lefs, _ = flow_settings(args.settings)
        macros = read_lefs(lefs)
    except NetlistError as error:
        print(f"cell models: FAIL: {error}")
        return 1
    shells = sorted(name for name, macro in macros.items()
                    if not macro.signal_pins and name not in defined)
    output.append("\n".join(f"module {name} ();\nendmodule" for name in shells) + "\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("".join(output))
    print(f"cell models: {len(defined) - len(own)} kit cells, {len(shells)} empty shells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# clock_layers.py : routed length of each clock net by layer, from a DEF
# ============================================================================
#
# Reads the NETS section of a routed DEF and sums the wire length of every
# net marked USE CLOCK (or named by --nets) on each routing layer. A net
# that the DEF marks as a clock but holds no routed wire is listed as
# unrouted. A line of the NETS section that cannot be read fails the run.
#
# Usage: clock_layers.py DEF [--nets PATTERN ...] [--exclude PATTERN ...] [--allowed M4-M7]
#                            [--summary] [--out FILE]
#
# With --allowed, the share of each net's length outside the allowed layers
# is given; the exit status is still 0, since the figure is a record, not a
# check.

import argparse
import fnmatch
import re
import sys


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def parse_allowed(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text or "")
    if not match:
        return None
    return set(range(int(match.group(1)), int(match.group(2)) + 1))


def read_nets(path):
    """Yield (name, use, statement tokens) for each net of the NETS section."""
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", stripped):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                yield units, text
    if not in_nets:
        raise SystemExit(f"clock_layers: FAIL, no NETS section in {path}")
    if statement:
        raise SystemExit(f"clock_layers: FAIL, the NETS section of {path} ends inside a statement")


def wire_lengths(text, units):
    """Length by layer (um) of the routed wiring of one net statement."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    lengths = {}
    index = 0
    layer = None
    last = None
    in_routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            in_routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if in_routing:
                index += 2
                layer = tokens[index]
                last = None
                index += 1
                continue
            index += 1
            continue
        if in_routing and token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if in_routing and token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if in_routing and token in ("RECT", "VIRTUAL"):
            # A patch or a virtual point: skip its parenthesised figures.
            index += 1
            if index < len(tokens) and tokens[index] == "(":
                while tokens[index] != ")":
                    index += 1
                index += 1
            if token == "VIRTUAL":
                last = None
            continue
        if in_routing and token == "(":
            end = tokens.index(")", index)
            figures = tokens[index + 1:end]
            if len(figures) < 2:
                raise SystemExit(f"clock_layers: FAIL, a point without two figures: {' '.join(tokens[index:end + 1])}")
            x = last[0] if figures[0] == "*" and last else int(figures[0])
            y = last[1] if figures[1] == "*" and last else int(figures[1])
            if last is not None:
                length = (abs(x - last[0]) + abs(y - last[1])) / units
                lengths[layer] = lengths.get(layer, 0.0) + length
            last = (x, y)
            index = end + 1
            continue
        index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="*", default=None,
                        help="net name patterns; default: every net marked USE CLOCK")
    parser.add_argument("--exclude", nargs="*", default=[],
                        help="net name patterns left out, such as the leaf nets")
    parser.add_argument("--allowed", default=None, help="allowed clock layers, such as M4-M7")
    parser.add_argument("--summary", action="store_true", help="only the totals by layer")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    allowed = parse_allowed(args.allowed) if args.allowed else None
    if args.allowed and allowed is None:
        raise SystemExit(f"clock_layers: FAIL, cannot read the layer range {args.allowed}")

    rows = []
    totals = {}
    for units, text in read_nets(args.def_file):
        if units is None:
            raise SystemExit("clock_layers: FAIL, the DEF has no UNITS line before its nets")
        name_match = re.match(r"^-\s+(\S+)", text)
        if not name_match:
            raise SystemExit(f"clock_layers: FAIL, a net statement without a name: {text[:80]}")
        name = name_match.group(1)
        use_match = re.search(r"\+\s+USE\s+(\w+)", text)
        use = use_match.group(1) if use_match else "SIGNAL"
        if args.nets is not None:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.nets):
                continue
        elif use != "CLOCK":
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude):
            continue
        lengths = wire_lengths(text, units)
        rows.append((name, lengths))
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length

    if not rows:
        raise SystemExit("clock_layers: FAIL, no net matched")

    def layer_key(layer):
        number = layer_number(layer)
        return (number if number is not None else 99, layer)

    layers = sorted(totals, key=layer_key)
    lines = []
    header = f"{'net':40s} {'total':>8s} " + " ".join(f"{layer:>7s}" for layer in layers)
    if allowed:
        header += f" {'outside':>8s}"
    lines.append(header)

    def row_text(name, lengths):
        total = sum(lengths.values())
        text = f"{name:40s} {total:8.1f} " + " ".join(f"{lengths.get(layer, 0.0):7.1f}" for layer in layers)
        if allowed:
            outside = sum(length for layer, length in lengths.items()
                          if layer_number(layer) is not None and layer_number(layer) not in allowed)
            text += f" {100 * outside / total if total else 0:7.1f}%"
        if total == 0:
            text += "  unrouted"
        return text

    if not args.summary:
        for name, lengths in sorted(rows):
            lines.append(row_text(name, lengths))
    lines.append(row_text(f"all {len(rows)} nets", totals))

    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    sys.stdout.write(output)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# flat_report.py : flat timing results against the partition budgets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import time
import tomllib

FAMILIES = [
    ("search_*", ["search_*"]),
    ("result_*", ["result_*"]),
    ("cfg_*", ["cfg_*"]),
    ("basis_req_*", ["basis_req_*"]),
    ("fill_*", ["fill_*"]),
    ("scan_*, test_mode", ["scan_*", "test_mode"]),
    ("event_*", ["event_*"]),
    ("trace_*", ["trace_*"]),
]

FIELDS = {
    "session": 3, "annotation": 3, "clock": 4, "latency": 5, "worst": 4,
    "failing": 3, "internal": 5, "port": 10, "crosscheck": 5, "reference": 2, "wire": 2, "end": 0,
}


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------

def value(text):
    return None if text == "-" else float(text)


def read_session(path):
    if not os.path.exists(path):
        raise ReadError(f"{path} is missing; the session did not finish")
    session = {"clocks": {}, "latency": {}, "worst": {}, "failing": {},
               "internal": {}, "ports": {}, "crosscheck": [], "references": [], "wires": {}, "annotation": None,
               "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            kind, rest = words[0], words[1:]
            if kind not in FIELDS or len(rest) < FIELDS[kind]:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                if kind == "session":
                    session["top"], session["corner"], session["sdc"] = rest[:3]
                elif kind == "annotation":
                    session["annotation"] = (int(rest[0]), int(rest[1]), rest[2])
                elif kind == "clock":
                    session["clocks"][rest[0]] = tuple(value(word) for word in rest[1:4])
                elif kind == "latency":
                    session["latency"][(rest[0], rest[1])] = (value(rest[2]), value(rest[3]), int(rest[4]))
                elif kind == "worst":
                    session["worst"][rest[0]] = (value(rest[1]), rest[2], rest[3])
                elif kind == "failing":
                    session["failing"][rest[0]] = (int(rest[1]), int(rest[2]))
                elif kind == "reference":
                    session["references"].append((rest[0], rest[1]))
                elif kind == "internal":
                    session["internal"][(rest[0], rest[1])] = (value(rest[2]), rest[3], rest[4])
                elif kind == "port":
                    owner, port, direction = rest[:3]
                    figures = [value(word) for word in rest[3:9]]
                    session["ports"][(owner, port)] = (direction, *figures)
                elif kind == "wire":
                    session["wires"][rest[0]] = value(rest[1])
                elif kind == "crosscheck":
                    session["crosscheck"].append((rest[0], rest[1], rest[2], value(rest[3]), value(rest[4])))
                elif kind == "end":
                    session["ended"] = True
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not session["ended"]:
        raise ReadError(f"{path} stops before its end record")
    for needed in ("setup", "hold"):
        if needed not in session["worst"] or needed not in session["failing"]:
            raise ReadError(f"{path} has no {needed} result")
    return session


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def read_budgets(path):
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    entries = configuration.get("timing", {}).get("port", [])
    if not entries:
        raise ReadError(f"{path} has no [[timing.port]] entries")
    return entries


def budget(entries, port, direction, mode):
    key = "input_ns" if direction == "in" else "output_ns"
    base = re.sub(r"\[\d+\]$", "", port)
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key not in entry:
            continue
        if any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in entry["name"]):
            low, high = entry[key]
            return round(low * 1000), round(high * 1000)
    return None


def family(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for label, patterns in FAMILIES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label
    return base


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def port_figures(session, owner, port, clock="clk"):
    """Late and early figures of one port, in the terms of its budget."""
    direction, arrival_late, arrival_early, required_late, required_early, slack_late, slack_early = \
        session["ports"][(owner, port)]
    period, setup_uncertainty, hold_uncertainty = session["clocks"][clock]
    late, early, _ = session["latency"][(clock, owner)]
    if direction == "in":
        figure_late = None if arrival_late is None else arrival_late - late
        figure_early = None if arrival_early is None else arrival_early - early
    else:
        if setup_uncertainty is None or hold_uncertainty is None:
            raise ReadError(f"no clock uncertainty for {clock} in the session of {session['top']}")
        figure_late = None if required_late is None else period - setup_uncertainty + early - required_late
        figure_early = None if required_early is None else late + hold_uncertainty - required_early
    return direction, figure_late, figure_early, slack_late, slack_early


def worst(pairs, pick):
    kept = [pair for pair in pairs if pair[0] is not None]
    return pick(kept, key=lambda pair: pair[0]) if kept else (None, "-")


def group_rows(flat, alone, instances, entries, mode):
    rows = {}
    for instance in instances:
        for (owner, port), record in flat["ports"].items():
            if owner != instance:
                continue
            direction = record[0]
            limits = budget(entries, port, direction, mode)
            key = (family(port), direction, limits)
            row = rows.setdefault(key, {"names": set(), "flat": [], "alone": [], "ports": 0, "untimed": 0})
            row["names"].add(re.sub(r"\[\d+\]$", "", port))
            row["ports"] += 1
            figures = port_figures(flat, owner, port)
            if all(figure is None for figure in figures[1:]):
                row["untimed"] += 1
            row["flat"].append((f"{owner}/{port}", *figures[1:]))
    for (owner, port), record in alone["ports"].items():
        direction = record[0]
        key = (family(port), direction, budget(entries, port, direction, mode))
        if key in rows:
            rows[key]["alone"].append((port, *port_figures(alone, owner, port)[1:]))
    summary = []
    order = [label for label, _ in FAMILIES]
    def place(item):
        label, direction, limits = item[0]
        return (order.index(label) if label in order else len(order), label, direction, limits or (0, 0))
    for (label, direction, limits), row in sorted(rows.items(), key=place):
        flat_late = worst([(figures[1], figures[0]) for figures in row["flat"]], max)
        flat_early = worst([(figures[2], figures[0]) for figures in row["flat"]], min)
        alone_late = worst([(figures[1], figures[0]) for figures in row["alone"]], max)
        alone_early = worst([(figures[2], figures[0]) for figures in row["alone"]], min)
        slack_late = worst([(figures[3], figures[0]) for figures in row["flat"]], min)
        slack_early = worst([(figures[4], figures[0]) for figures in row["flat"]], min)
        alone_slack_late = worst([(figures[3], figures[0]) for figures in row["alone"]], min)
        alone_slack_early = worst([(figures[4], figures[0]) for figures in row["alone"]], min)
        needed = None
        if limits and slack_late[0] is not None and alone_slack_late[0] is not None:
            needed = limits[1] + alone_slack_late[0] - slack_late[0]
        summary.append({
            "family": label, "direction": direction, "budget": limits,
            "names": ", ".join(sorted(row["names"])), "ports": row["ports"], "untimed": row["untimed"],
            "flat_late": flat_late, "flat_early": flat_early,
            "alone_late": alone_late, "alone_early": alone_early,
            "slack_late": slack_late, "slack_early": slack_early,
            "alone_slack_late": alone_slack_late, "alone_slack_early": alone_slack_early,
            "needed": needed,
        })
    return summary


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def ps(number, signed=False):
    if number is None:
        return "-"
    return f"{number:+.1f}" if signed else f"{number:.1f}"


def table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    def line(cells):
        return "  ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(headers), rule] + [line(row) for row in rows])


def describe_inputs(folder, levels, corners):
    lines = []
    for level in levels:
        for name in ["final.v"] + [f"{corner}.spef" for corner in corners]:
            path = os.path.join(folder, level, name)
            stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path))) if os.path.exists(path) else "missing"
            lines.append(f"  {level}/{name:<10} {stamp}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat timing against the partition budgets")
    parser.add_argument("--folder", required=True, help="folder of the session results")
    parser.add_argument("--inputs", required=True, help="folder of the copied netlists and parasitics")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=LEVEL")
    parser.add_argument("--budgets", action="append", default=[], help="LEVEL=CONFIGURATION.toml")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    partitions = dict(item.split("=", 1) for item in arguments.partition)
    levels = sorted(set(partitions.values()))
    budget_files = dict(item.split("=", 1) for item in arguments.budgets)
    problems = []
    sections = []

    flat = {}
    alone = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                flat[(mode, corner)] = read_session(os.path.join(arguments.folder, f"flat_{mode}_{corner}.tsv"))
            except ReadError as error:
                problems.append(str(error))
            for level in levels:
                try:
                    alone[(level, mode, corner)] = read_session(os.path.join(arguments.folder, f"{level}_{mode}_{corner}.tsv"))
                except ReadError as error:
                    problems.append(str(error))
    # The port figures come from pin properties, which a timer may give
    # apart from its paths. One port a side must agree with its path.
    for name, session in [(f"{mode} {corner}", session) for (mode, corner), session in flat.items()] + \
                         [(f"{level} alone {mode} {corner}", session) for (level, mode, corner), session in alone.items()]:
        if not session["crosscheck"]:
            problems.append(f"{name}: no port was timed again as a path")
        for owner, pin, side, by_pin, by_path in session["crosscheck"]:
            if by_pin is None or by_path is None or abs(by_pin - by_path) > 1.0:
                problems.append(f"{name}: {side} slack through {pin} is {ps(by_pin)} ps by its pins "
                                f"and {ps(by_path)} ps as a path")

    entries = {}
    for level in levels:
        try:
            entries[level] = read_budgets(budget_files[level])
        except (KeyError, OSError, ReadError, tomllib.TOMLDecodeError) as error:
            problems.append(f"no port budgets for {level}: {error}")

    sections.append(f"Flat timing of {arguments.top} with {', '.join(f'{i} ({l})' for i, l in partitions.items())}")
    sections.append("Inputs, as copied from the sign-off runs (UTC):\n"
                    + describe_inputs(arguments.inputs, [arguments.top] + levels, arguments.corners))

    # Sessions
    rows = []
    for (mode, corner), session in flat.items():
        annotation = session["annotation"]
        setup, hold = session["worst"]["setup"], session["worst"]["hold"]
        verdict = "pass"
        if annotation is None or annotation[0] or annotation[1]:
            verdict = "FAIL"
            problems.append(f"{mode} {corner}: nets without parasitics ({annotation[0] if annotation else '?'} "
                            f"unannotated, {annotation[1] if annotation else '?'} partly): {annotation[2] if annotation else ''}")
        for side, (slack, start, end) in (("setup", setup), ("hold", hold)):
            count, at_ports = session["failing"][side]
            if slack is None:
                verdict = "FAIL"
                problems.append(f"{mode} {corner}: no {side} path was timed")
            elif slack < 0:
                verdict = "FAIL"
                problems.append(f"{mode} {corner}: {side} slack {slack:.1f} ps, {count} failing endpoints "
                                f"({at_ports} on paths from or to the top's ports), worst from {start} to {end}")
        rows.append([mode, corner, ps(setup[0]), "%d (%d)" % session["failing"]["setup"], ps(hold[0]),
                     "%d (%d)" % session["failing"]["hold"], annotation[0] if annotation else "?", verdict])
    session_table = table(["Mode", "Corner", "Setup ps", "Failing (ports)", "Hold ps", "Failing (ports)",
                           "Unannotated", "Result"], rows, "llrrrrrl")
    sections.append("1 Worst slack by mode and corner\n\n" + session_table)

    worst_lines = []
    for (mode, corner), session in flat.items():
        for side in ("setup", "hold"):
            slack, start, end = session["worst"][side]
            worst_lines.append(f"  {mode} {corner} {side:<5} {ps(slack):>8}  {start} -> {end}")
    sections.append("Worst paths:\n" + "\n".join(worst_lines))

    # A partition's register as the top's reference moves every port budget
    # of the top against its own sign-off, which sees only its own registers.
    reference_lines = []
    for (mode, corner), session in flat.items():
        for clock, pin in session["references"]:
            owner = next((instance for instance in partitions if pin.startswith(instance + "/")), None)
            note = f"  (a register of {owner}; the top alone takes one of its own)" if owner else ""
            reference_lines.append(f"  {mode} {corner} {clock:<8} {pin}{note}")
    sections.append("Registers from which the top's port delays count:\n" + "\n".join(reference_lines))

    # Clock arrival
    rows = []
    for (mode, corner), session in flat.items():
        for (clock, owner), (late, early, count) in sorted(session["latency"].items()):
            name = "top registers" if owner == "-" else owner
            rows.append([mode, corner, clock, name, count, ps(early), ps(late), ps((late + early) / 2)])
        for clock in sorted({clock for clock, _ in session["latency"]}):
            records = [record for (name, _), record in session["latency"].items() if name == clock]
            total = sum(count for _, _, count in records)
            early = sum(early * count for _, early, count in records) / total
            late = sum(late * count for late, _, count in records) / total
            rows.append([mode, corner, clock, "all registers", total, ps(early), ps(late), ps((late + early) / 2)])
        for level in levels:
            if (level, mode, corner) in alone:
                for (clock, owner), (late, early, count) in sorted(alone[(level, mode, corner)]["latency"].items()):
                    rows.append([mode, corner, clock, f"{level} alone", count, ps(early), ps(late), ps((late + early) / 2)])
    sections.append("2 Clock arrival at the registers\n\n"
                    "Port figures count from these arrivals: inputs from the late one and\n"
                    "outputs from the early one at setup, the other way round at hold, as\n"
                    "the reference register of the partition's constraints does. Flat, the\n"
                    "top's port delays count from the register nearest the mean of all\n"
                    "registers, where the top's own sign-off takes its own registers alone.\n\n"
                    + table(["Mode", "Corner", "Clock", "Registers of", "Count", "Early ps", "Late ps", "Mean ps"],
                            rows, "lllllrrr"))

    # Port groups
    port_sections = []
    before_rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            if (mode, corner) not in flat:
                continue
            for level in levels:
                if (level, mode, corner) not in alone or level not in entries:
                    continue
                instances = [instance for instance, owner in partitions.items() if owner == level]
                try:
                    summary = group_rows(flat[(mode, corner)], alone[(level, mode, corner)], instances, entries[level], mode)
                except (KeyError, ReadError) as error:
                    problems.append(f"{level} {mode} {corner}: cannot work out port figures: {error}")
                    continue
                rows = []
                for row in summary:
                    limits = row["budget"]
                    limit = limits[1] if limits else None
                    flat_late = row["flat_late"][0] if limit is not None else None
                    alone_late = row["alone_late"][0] if limit is not None else None
                    over = None if flat_late is None else flat_late - limit
                    rows.append([row["family"], row["names"], row["direction"], row["ports"], row["untimed"],
                                 "-" if limit is None else limit, ps(alone_late), ps(flat_late), ps(over, True),
                                 row["flat_late"][1] if flat_late is not None else "-",
                                 ps(row["alone_slack_late"][0]), ps(row["slack_late"][0]), ps(row["needed"]),
                                 ps(row["alone_slack_early"][0]), ps(row["slack_early"][0]),
                                 ps(row["alone_early"][0] if limit is not None else None),
                                 ps(row["flat_early"][0] if limit is not None else None)])
                    if mode == arguments.modes[0]:
                        before_rows.append((level, row["names"], row["direction"], limit, corner,
                                            flat_late, row["needed"], row["slack_late"][0], row["slack_early"][0]))
                port_sections.append(
                    f"{level}, {mode} mode, {corner}\n\n"
                    + table(["Group", "Ports", "Dir", "Bits", "Untimed", "Budget", "Alone", "Flat", "Over",
                             "Worst at", "Setup alone", "Setup flat", "Needed", "Hold alone", "Hold flat",
                             "Min alone", "Min flat"],
                            rows, "llllrrrrrlrrrrrrr"))
    sections.append("3 Partition port groups\n\n"
                    "Budget is the partition's port delay. Flat is the worst figure over its\n"
                    "instances: for an input the latest arrival at the first cell inside,\n"
                    "for an output the time that its paths still need after the cell that\n"
                    "drives the pin, plus the clock uncertainty, so the output delay that\n"
                    "would give the flat slack. Alone is the same figure from the partition\n"
                    "timed alone against its own constraints, which add the driving cell and\n"
                    "the wire to the first cell, and take the tree's shared part off the\n"
                    "outputs. Over is Flat less Budget. Needed is the budget at which the\n"
                    "partition alone would show the worst flat setup slack of the group.\n"
                    "Setup and Hold are worst slacks through the group, and Min the early\n"
                    "figures, which the partition's constraints take as 0. Untimed counts pins\n"
                    "held constant or reaching no timed end. All figures are in ps.\n\n"
                    + "\n\n".join(port_sections))

    # Paths inside the partitions
    rows = []
    for (mode, corner), session in flat.items():
        for instance, level in partitions.items():
            own = alone.get((level, mode, corner))
            figures = []
            for side in ("setup", "hold"):
                flat_slack = session["internal"].get((instance, side), (None,))[0]
                alone_slack = own["internal"].get(("-", side), (None,))[0] if own else None
                difference = None if flat_slack is None or alone_slack is None else flat_slack - alone_slack
                figures += [ps(alone_slack), ps(flat_slack), ps(difference, True)]
            rows.append([mode, corner, instance, *figures])
    sections.append("4 Paths inside the partitions\n\n"
                    "Worst slack of paths that start and end at registers of one instance,\n"
                    "timed alone and flat (ps).\n\n"
                    + table(["Mode", "Corner", "Instance", "Setup alone", "Setup flat", "Change",
                             "Hold alone", "Hold flat", "Change"], rows, "lllrrrrrr"))

    verdict = "FLAT TIMING FAIL" if problems else "FLAT TIMING PASS"
    sections.append("5 Result\n\n" + ("\n".join(f"  {problem}" for problem in problems) + "\n" if problems else "")
                    + verdict)

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n\n".join(sections) + "\n")

    # Short print
    print(session_table)
    print()
    corners = arguments.corners
    short = {}
    for level, names, direction, limit, corner, flat_late, needed, slack_late, slack_early in before_rows:
        short.setdefault((level, names, direction, limit), {})[corner] = (flat_late, needed, slack_late, slack_early)
    rows = []
    for (level, names, direction, limit), by_corner in short.items():
        cells = [level, names, direction, "-" if limit is None else limit]
        for corner in corners:
            cells += [ps(figure) for figure in by_corner.get(corner, (None,) * 4)]
        rows.append(cells)
    headers = ["Partition", "Ports", "Dir", "Budget"]
    for corner in corners:
        headers += [f"Flat {corner}", f"Needed {corner}", f"Setup {corner}", f"Hold {corner}"]
    if rows:
        print(f"Port groups, {arguments.modes[0]} mode (ps)")
        print(table(headers, rows, "llll" + "rrrr" * len(corners)))
        print()
    rows = []
    for (mode, corner), session in flat.items():
        for level in levels:
            instances = [instance for instance, owner in partitions.items() if owner == level]
            own = alone.get((level, mode, corner))
            cells = [mode, corner, level]
            for side in ("setup", "hold"):
                flat_slacks = [session["internal"].get((instance, side), (None,))[0] for instance in instances]
                flat_slacks = [slack for slack in flat_slacks if slack is not None]
                alone_slack = own["internal"].get(("-", side), (None,))[0] if own else None
                cells += [ps(alone_slack), ps(min(flat_slacks) if flat_slacks else None)]
            rows.append(cells)
    if rows:
        print("Paths inside the partitions, worst over the instances (ps)")
        print(table(["Mode", "Corner", "Partition", "Setup alone", "Setup flat", "Hold alone", "Hold flat"],
                    rows, "lllrrrr"))
        print()
    for problem in problems:
        print(problem)
    print(f"{verdict} (report: {arguments.report})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

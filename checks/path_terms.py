#!/usr/bin/env python3
# ============================================================================
# path_terms.py : the terms of the top's partition-pin paths, run by run
# ============================================================================

"""Reads the reports of checks/path_terms_signoff.tcl (one log a corner)
and of the layout's own session (checks/path_terms_layout.tcl), for one or
more runs, and prints the terms of each path side by side: the port delay,
the launching clock (at the reference register for a port, else at the
launching register), the data path cell by cell and its wires, the
capturing clock at the partition's pin, the view's setup or hold value,
the uncertainty, the reconvergence credit and the slack. It also prints the
reference register's distance from the mean clock arrival and each
partition's mean register arrival at every corner.

    path_terms.py --run P8=DIR [--run P9=DIR ...] --report FILE

DIR holds terms_SS.log, terms_TT.log, terms_FF.log and, where the layout's
figure is wanted, layout.log. A log that is missing, or a path whose
report can't be read, fails the script."""

import argparse
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9]+)"
LINE = re.compile(r"^\s*" + NUMBER + r"\s+" + NUMBER + r"\s+(.*)$")
PIN = re.compile(r"^[v^]\s+(\S+)\s+\((\S+)\)$")


class ReadError(Exception):
    pass


def blocks(text, source):
    """Path blocks by (corner, label), and the TERMS summary lines."""
    found = {}
    summary = []
    current = None
    lines = []
    for line in text.splitlines():
        if line.startswith("TERMS path "):
            _, _, corner, label, side = line.split()
            current = (corner, label, side)
            lines = []
        elif line.startswith("TERMS end"):
            if current is None:
                raise ReadError(f"{source}: an end without a path")
            found[current[:2]] = (current[2], lines)
            current = None
        elif line.startswith("TERMS "):
            summary.append(line.split()[1:])
        elif current is not None:
            lines.append(line)
    if current is not None:
        raise ReadError(f"{source}: the path {current[1]} at {current[0]} has no end")
    return found, summary


def terms(side, lines, source):
    """The terms of one path report in full_clock_expanded form."""
    result = {"side": side, "port": None, "cells": [], "wire": 0.0, "launch": None, "launch_pin": None,
              "capture": None, "capture_pin": None, "uncertainty": None, "crpr": None, "check": None,
              "check_kind": None, "slack": None, "start": None, "end": None}
    part = "launch"
    last_clock = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("Startpoint:"):
            result["start"] = stripped.split()[1]
        if stripped.startswith("Endpoint:"):
            result["end"] = stripped.split()[1]
        if stripped.endswith("slack (MET)") or stripped.endswith("slack (VIOLATED)"):
            result["slack"] = float(stripped.split()[0])
            continue
        if stripped.endswith("data arrival time") and part in ("launch", "data"):
            part = "capture"
            last_clock = None
            continue
        if stripped.endswith("data required time"):
            part = "done"
            continue
        match = LINE.match(line)
        if not match or part == "done":
            continue
        delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3).strip()
        bare = re.sub(r"^[v^]\s+", "", text)
        if bare in ("input external delay", "output external delay"):
            if part == "launch":
                result["port"] = delay
                result["launch"] = last_clock[0] if last_clock else 0.0
                result["launch_pin"] = last_clock[1] if last_clock else "clock edge"
                part = "data"
            else:
                result["check"] = delay
                result["check_kind"] = bare
            continue
        if text in ("clock uncertainty",):
            result["uncertainty"] = delay
            continue
        if text == "clock reconvergence pessimism":
            result["crpr"] = delay
            continue
        if text in ("library setup time", "library hold time"):
            result["check"] = delay
            result["check_kind"] = text
            continue
        pin = PIN.match(text)
        if not pin:
            continue
        name, cell = pin.group(1), pin.group(2)
        if part == "launch":
            # The clock reaches the launching register; its output starts
            # the data path.
            if name.endswith("/CLK") or name.endswith("/clk"):
                last_clock = (time, name)
            elif name.split("/")[-1] in ("Q", "QN"):
                result["launch"] = last_clock[0] if last_clock else 0.0
                result["launch_pin"] = last_clock[1] if last_clock else name
                result["cells"].append((name.rsplit("/", 1)[0], cell, delay))
                part = "data"
            else:
                last_clock = (time, name)
        elif part == "data":
            leaf = name.split("/")[-1]
            if "/" not in name or name.endswith(")"):
                result["wire"] += delay
            elif leaf in ("Y", "Q", "QN", "CON", "SN"):
                result["cells"].append((name.rsplit("/", 1)[0], cell, delay))
            else:
                result["wire"] += delay
        elif part == "capture":
            last_clock = (time, name)
            result["capture"] = time
            result["capture_pin"] = name
    if result["slack"] is None:
        raise ReadError(f"{source}: a path without a slack")
    if result["launch"] is None:
        raise ReadError(f"{source}: a path without a launching clock")
    return result


def read_run(label, folder):
    runs = {}
    summary = []
    for corner in ("SS", "TT", "FF"):
        name = f"{folder}/terms_{corner}.log"
        try:
            with open(name) as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(f"{label}: {error}")
        found, lines = blocks(text, name)
        summary += lines
        for key, (side, body) in found.items():
            runs[("signoff",) + key] = terms(side, body, f"{name} {key[1]}")
    layout = f"{folder}/layout.log"
    try:
        with open(layout) as handle:
            text = handle.read()
        found, lines = blocks(text, layout)
        for key, (side, body) in found.items():
            runs[("layout",) + key] = terms(side, body, f"{layout} {key[1]}")
    except FileNotFoundError:
        pass
    return runs, summary


def ps(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, help="LABEL=FOLDER")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    out = []
    try:
        data = []
        for item in arguments.run:
            label, folder = item.split("=", 1)
            paths, summary = read_run(label, folder)
            data.append((label, paths, summary))
    except ReadError as error:
        print(f"path-terms: {error}")
        return 1

    labels = sorted({key[2] for _, paths, _ in data for key in paths if key[0] == "signoff"},
                    key=lambda name: ["event98", "event71", "event56", "event", "search", "fill", "cfg"].index(name)
                    if name in ["event98", "event71", "event56", "event", "search", "fill", "cfg"] else 99)
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        out.append(f"{kind.capitalize()} at {corner} (ps; clocks are arrivals from the edge, the capture "
                   f"{'less one period' if kind == 'setup' else 'at the same edge'})")
        out.append("")
        header = ["Path", "Run", "Start", "Port", "Launch clk", "Cells", "Wires", "Capture clk",
                  "View", "Unc.", "CRPR", "Slack", "Layout"]
        rows = []
        for path in labels:
            for label, paths, _ in data:
                entry = paths.get(("signoff", corner, path))
                if entry is None:
                    continue
                layout = paths.get(("layout", corner, path))
                capture = entry["capture"]
                if capture is not None and kind == "setup":
                    capture -= 714.0
                cells = " + ".join(f"{delay:.1f} {cell.split('_ASAP7')[0]}" for _, cell, delay in entry["cells"])
                rows.append([path, label, entry["start"] or "-", ps(entry["port"]), ps(entry["launch"]),
                             cells or "-", ps(entry["wire"]), ps(capture), ps(entry["check"]),
                             ps(entry["uncertainty"]), ps(entry["crpr"]), ps(entry["slack"], True),
                             ps(layout["slack"], True) if layout else "-"])
        widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out.append(rule)
        out.append("  ".join(name.ljust(width) for name, width in zip(header, widths)))
        out.append(rule)
        for row in rows:
            out.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
        out.append(rule)
        out.append("")

    out.append("Reference register and partition means (ps, clock arrival early / late)")
    out.append("")
    for label, _, summary in data:
        for words in summary:
            if words[0] == "reference":
                corner, pin = words[1], words[2]
                values = dict(zip(words[3::2], words[4::2]))
                out.append(f"{label} {corner} reference {pin}: early {values['early']} late {values['late']}, "
                           f"mid {values['mid']} against the mean {values['mean']} ({float(values['off']):+.1f})")
        for words in summary:
            if words[0] == "partition":
                corner, instance = words[1], words[2]
                out.append(f"{label} {corner} {instance}: clock pin {words[4]} / {words[5]}, inside {words[7]} / "
                           f"{words[8]}, register mean {words[10]} / {words[11]}")
        out.append("")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# fill_toggle.py : fill data toggle over every bench run
# ============================================================================

import argparse
import json
import os
import re
import sys

ENGINES = 4
BANKS   = 2
MACROS  = 8
WORD    = 128

LINE = re.compile(r"^FILL_TOGGLE engine (\d+) bank (\d+) macro (\d+) zero ([0-9a-fA-F]{32}) one ([0-9a-fA-F]{32})\s*$")


def bits(low, high):
    return ((1 << (high + 1)) - 1) & ~((1 << low) - 1)


# Bits that the fill format lets take both values in a bank's macro: the
# twelve samples, and in the spare byte the tag's phase and sequence number
# (macros 0 and 4), the coordinates of beat 0 (macros 1 to 3) and the valid
# flag of beat 1 (macro 5). The tag's bank bit is fixed by the bank.
def free_bits(macro):
    mask = bits(0, 119)
    if macro % 4 == 0:
        mask |= bits(120, 122)
    elif macro in (1, 2, 3):
        mask |= bits(120, 125)
    elif macro == 5:
        mask |= bits(120, 120)
    return mask


def fixed_value(bank, macro):
    return (bank << 123) if macro % 4 == 0 else 0


def run_names(design):
    with open(design) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    return [args.replace("+", "").replace(" ", ",") for args in plusargs]


def read_log(path):
    """Return ({(engine, bank, macro): (zero, one)}, problems) of one run log."""
    found = {}
    problems = []
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            if not text.startswith("FILL_TOGGLE"):
                continue
            match = LINE.match(text)
            if not match:
                problems.append(f"line {number} unparsed: {text.strip()}")
                continue
            engine, bank, macro = (int(match.group(k)) for k in (1, 2, 3))
            key = (engine, bank, macro)
            if engine >= ENGINES or bank >= BANKS or macro >= MACROS or key in found:
                problems.append(f"line {number} names engine {engine} bank {bank} macro {macro} again or out of range")
                continue
            found[key] = (int(match.group(4), 16), int(match.group(5), 16))
    missing = [key for key in all_keys() if key not in found]
    if missing:
        problems.append(f"{len(missing)} of {len(all_keys())} toggle lines missing")
    return found, problems


def all_keys():
    return [(e, b, m) for e in range(ENGINES) for b in range(BANKS) for m in range(MACROS)]


def bit_list(mask):
    return [k for k in range(WORD) if (mask >> k) & 1]


def short(numbers, limit=8):
    text = ", ".join(str(n) for n in numbers[:limit])
    return text + (f" and {len(numbers) - limit} more" if len(numbers) > limit else "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fill data toggle per engine, bank and macro over the bench runs.")
    parser.add_argument("--design", default="designs/psa_locator.json", help="design file that lists the runs")
    parser.add_argument("runs", help="folder with a run.NAME.log for every run")
    arguments = parser.parse_args(argv)

    failures = []
    zero = {key: 0 for key in all_keys()}
    one = {key: 0 for key in all_keys()}

    names = run_names(arguments.design)
    if not names:
        failures.append(f"{arguments.design} lists no bench run")
    for name in names:
        path = os.path.join(arguments.runs, f"run.{name}.log")
        if not os.path.isfile(path):
            failures.append(f"run {name}: no log {path}")
            continue
        found, problems = read_log(path)
        failures.extend(f"run {name}: {problem}" for problem in problems)
        for key, (seen_zero, seen_one) in found.items():
            zero[key] |= seen_zero
            one[key] |= seen_one

    print(f"{'engine':>6} {'bank':>4} {'macro':>5} {'toggled':>8} {'of':>4} {'share':>7}")
    total_toggled = 0
    total_free = 0
    for key in all_keys():
        engine, bank, macro = key
        free = free_bits(macro)
        toggled = zero[key] & one[key] & free
        count = bin(toggled).count("1")
        width = bin(free).count("1")
        total_toggled += count
        total_free += width
        print(f"{engine:>6} {bank:>4} {macro:>5} {count:>8} {width:>4} {100.0 * count / width:>6.1f}%")
        if count < width:
            parts = [f"bits never {value}: {short(bit_list(free & ~seen))}"
                     for value, seen in ((1, one[key]), (0, zero[key])) if free & ~seen]
            failures.append(f"engine {engine} bank {bank} macro {macro}: {100.0 * count / width:.1f}%, "
                            + "; ".join(parts))

        fixed = ~free & ((1 << WORD) - 1)
        wrong = fixed & ((one[key] & ~fixed_value(bank, macro)) | (zero[key] & fixed_value(bank, macro)))
        if wrong:
            failures.append(f"engine {engine} bank {bank} macro {macro}: bits that the fill format fixes "
                            f"took the other value: {short(bit_list(wrong))}")

    print(f"fill data toggle over {len(names)} runs: {total_toggled} of {total_free} bits, "
          f"{100.0 * total_toggled / max(total_free, 1):.2f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("fill-toggle: FAIL" if failures else "fill-toggle: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

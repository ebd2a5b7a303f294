#!/usr/bin/env python3
# Pin and macro positions against the reference

import argparse
import os
import sys

SHOWN = 10


def read_positions(path):
    positions = {"outline": {}, "pin": {}, "macro": {}}
    if not os.path.isfile(path):
        print(f"FAIL input: {path} is missing")
        sys.exit(1)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "dbu" and len(words) == 2:
                    positions["dbu"] = int(words[1])
                elif words[0] in ("die", "core") and len(words) == 5:
                    positions["outline"][words[0]] = tuple(int(value) for value in words[1:])
                elif words[0] == "pin" and len(words) == 7:
                    shape = (words[2],) + tuple(int(value) for value in words[3:])
                    positions["pin"].setdefault(words[1], []).append(shape)
                elif words[0] == "macro" and len(words) == 6:
                    positions["macro"][words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
                else:
                    raise ValueError
            except ValueError:
                print(f"FAIL input: {path} line {number} is not understood: {line.strip()}")
                sys.exit(1)
    if "dbu" not in positions or len(positions["outline"]) != 2:
        print(f"FAIL input: {path} gives no database unit, die or core")
        sys.exit(1)
    for shapes in positions["pin"].values():
        shapes.sort()
    return positions


def describe(kind, value, dbu):
    if kind == "pin":
        return ", ".join(f"{layer} ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f})"
                         for layer, x0, y0, x1, y1 in value)
    if kind == "macro":
        master, x, y, orient = value
        return f"{master} at ({x / dbu:.3f} {y / dbu:.3f}) {orient}"
    return " ".join(f"{number / dbu:.3f}" for number in value)


def main():
    parser = argparse.ArgumentParser(description="Compare pin and macro positions with the reference.")
    parser.add_argument("reference")
    parser.add_argument("current")
    arguments = parser.parse_args()
    reference = read_positions(arguments.reference)
    current = read_positions(arguments.current)
    print(f"Positions in {arguments.current} against {arguments.reference}")
    if reference["dbu"] != current["dbu"]:
        print(f"FAIL dbu: {current['dbu']} per um, the reference has {reference['dbu']}")
        sys.exit(1)
    dbu = reference["dbu"]

    # Outline, pins and macros: every item in place, none missing and none added
    failed = 0
    for kind, label in (("outline", "outline"), ("pin", "pins"), ("macro", "macros")):
        before = reference[kind]
        after = current[kind]
        if not before:
            print(f"FAIL {label}: the reference lists none")
            failed += 1
            continue
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        missing = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        for name in changed[:SHOWN]:
            print(f"FAIL {kind} {name}: {describe(kind, after[name], dbu)}, "
                  f"the reference has {describe(kind, before[name], dbu)}")
        if len(changed) > SHOWN:
            print(f"FAIL {label}: {len(changed) - SHOWN} more have moved")
        for names, what in ((missing, "missing from the layout"), (added, "not in the reference")):
            if names:
                print(f"FAIL {label}: {len(names)} {what}, " + ", ".join(names[:SHOWN])
                      + (" and more" if len(names) > SHOWN else ""))
        if changed or missing or added:
            failed += 1
        else:
            print(f"PASS {label}: {len(before)} unchanged")
    sys.exit(1 if failed else 0)


main()

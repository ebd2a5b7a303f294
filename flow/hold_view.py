#!/usr/bin/env python3
# Hold view from a timing model

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: hold_view.py LATE_LIB CORRECTIONS OUT_LIB")
late_lib, corrections_file, out_lib = sys.argv[1:4]

# Read the corrections that the timing session wrote
early = {}
needs = {}
with open(corrections_file) as corrections:
    for line in corrections:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "output" and fields[2] in ("rise", "fall"):
            early[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif len(fields) == 4 and fields[0] == "hold" and fields[2] in ("rise", "fall"):
            needs[(fields[1], fields[2])] = float(fields[3])
        else:
            sys.exit(f"hold view: unparsed line in {corrections_file}: {line.strip()}")
if not early or not needs:
    sys.exit(f"hold view: {corrections_file} has {len(early)} output and {len(needs)} input corrections")


def interpolate(loads, values, load):
    """Linear in load, extended past the ends of the table."""
    if len(loads) == 1:
        return values[0]
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


# Move each clock-to-output table down so that it gives the earliest arrival at the session's load, and
# raise each hold constraint to the level's own requirement. An arc that is already earlier stays.
pin = None
timing_type = None
table = None
loads = []
moved = {}
raised = set()
lines = []
with open(late_lib) as lib:
    for line in lib:
        match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", line)
        if match:
            table = match.group(1)
            loads = []
        match = re.match(r'\s*index_1\("(.*)"\);', line)
        if match:
            loads = [float(value) for value in match.group(1).split(",")]
        match = re.match(r'(\s*values\(")(.*)("\);\s*)$', line)
        if match and pin is not None:
            values = [float(value) for value in match.group(2).split(",")]
            edge = "rise" if table in ("cell_rise", "rise_constraint") else "fall"
            if timing_type == "rising_edge" and table in ("cell_rise", "cell_fall") and (pin, edge) in early:
                arrival, load = early[(pin, edge)]
                if len(loads) != len(values):
                    sys.exit(f"hold view: {table} of {pin} has {len(values)} values for {len(loads)} loads")
                shift = max(0.0, interpolate(loads, values, load) - arrival)
                values = [value - shift for value in values]
                moved[(pin, edge)] = shift
            elif timing_type == "hold_rising" and table in ("rise_constraint", "fall_constraint") and (pin, edge) in needs:
                values = [max(value, needs[(pin, edge)]) for value in values]
                raised.add((pin, edge))
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
        lines.append(line)

# Every correction must have found its arc
missing = sorted((set(early) - set(moved)) | (set(needs) - raised))
if missing:
    sys.exit(f"hold view: {late_lib} has no arc for {len(missing)} corrections, the first {missing[0]}")
with open(out_lib, "w") as out:
    out.writelines(lines)
largest = max(moved, key=moved.get)
print(f"hold view: {sum(1 for shift in moved.values() if shift > 0)} of {len(moved)} clock-to-output tables moved to"
      f" the earliest path, by up to {moved[largest]:.1f} ps at {largest[0]} ({largest[1]}), {len(raised)} hold"
      f" constraints read against the level's own paths, written to {out_lib}")

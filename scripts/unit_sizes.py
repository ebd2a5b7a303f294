#!/usr/bin/env python3
# Unit size table

import argparse
import json
import re
import sys
from collections import Counter

# Units of each level, in table order. A unit with a parent is a part of that unit and is not
# added to the level again. An empty module names the parent's own logic.
UNITS = {
    "read_planner": [
        ("intake", "command_intake", None),
        ("pending pool", "pending_pool", None),
        ("stream scheduler", "stream_scheduler", None),
        ("layout table", "layout_table", None),
        ("layout walker", "layout_walker", None),
        ("die credits", "die_credits", None),
        ("release", "tag_release", None),
        ("completion boundary", "completion_boundary", "release"),
        ("walker and malformed inputs", "completion_input", "release"),
        ("completion pipeline", "completion_pipeline", "release"),
        ("release select", "release_select", "release"),
        ("release output", "release_output", "release"),
        ("source arbiter and tag tables", "", "release"),
        ("group boundary", "group_boundary", None),
        ("reset synchronizer", "reset_sync", None),
    ],
    "channel_group": [
        ("request buffer", "request_buffer", None),
        ("queue control and die queue", "queue_control", None),
        ("lookahead", "lookahead", None),
        ("die arbiter", "die_arbiter", None),
        ("read output", "read_output", None),
        ("completion queue", "completion_queue", None),
        ("completion return", "completion_return", None),
    ],
}
REST = {"read_planner": "own glue", "channel_group": "rest"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def fail(message):
    sys.exit(f"unit_sizes: {message}")


def base(module):
    return module.lstrip("\\").split("$")[0]


def flop_cells(invocation):
    flops = set()
    libraries = [path for path in re.findall(r"-liberty (\S+)", invocation) if "_SEQ_" in path]
    if not libraries:
        fail("the statistics name no sequential Liberty file")
    for library in libraries:
        cell = None
        with open(library) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    if not flops:
        fail("no flop found in " + " ".join(libraries))
    return flops


class Size:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.macros = Counter()
        self.instances = 0

    def add(self, other, times=1):
        self.cells += times * other.cells
        self.flops += times * other.flops
        for name, count in other.macros.items():
            self.macros[name] += times * count


class Design:
    def __init__(self, statistics, top):
        self.types = {name.lstrip("\\"): stat["num_cells_by_type"] for name, stat in statistics["modules"].items()}
        if top not in self.types:
            fail(f"module {top} is not in the statistics")
        self.top = top
        self.flops = flop_cells(statistics["invocation"])
        self.memo = {}

    def own(self, module):
        size = Size()
        for name, count in self.types[module].items():
            if name in self.types:
                continue
            if STANDARD_CELL.search(name):
                size.cells += count
                size.flops += count if name in self.flops else 0
            else:
                size.macros[name] += count
        return size

    def whole(self, module):
        if module not in self.memo:
            size = self.own(module)
            for name, count in self.types[module].items():
                if name in self.types:
                    size.add(self.whole(name), count)
            self.memo[module] = size
        return self.memo[module]

    def outside(self, units, module=None, times=1, owners=None):
        module = module or self.top
        owners = owners if owners is not None else []
        size = Size()
        size.add(self.own(module), times)
        if base(module) not in owners:
            owners.append(base(module))
        for name, count in self.types[module].items():
            if name in self.types and base(name) not in units:
                size.add(self.outside(units, name, times * count, owners)[0])
        return size, owners

    def instances(self, module, wanted, times=1):
        for name, count in self.types[module].items():
            if name not in self.types:
                continue
            if base(name) == wanted:
                yield name, times * count
            else:
                yield from self.instances(name, wanted, times * count)


def unit_rows(design, level):
    rows = []
    parents = {}
    for label, module, parent in UNITS[level]:
        size = Size()
        if module:
            for name, count in design.instances(design.top, module):
                size.add(design.whole(name), count)
                size.instances += count
        else:
            for name, count in design.instances(design.top, parents[parent][0]):
                size.add(design.own(name), count)
                size.instances += count
        if size.instances == 0:
            fail(f"no instance of {module or parents[parent][0]} in {level}")
        if size.cells == 0:
            fail(f"no cell counted for {label} ({module or parents[parent][0]})")
        if parent is None:
            parents[label] = (module, size)
        rows.append((label, module or parents[parent][0], parent, size, not module))
    return rows


def flat_size(path, level, flops):
    size = Size()
    section = False
    listing = False
    with open(path) as text:
        for line in text:
            if line.startswith("==="):
                section = line.strip("= \n").lstrip("\\") == level
                continue
            match = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
            if not section or not match:
                listing = False
                continue
            count, name = int(match.group(1)), match.group(2)
            if name == "cells":
                listing = True
            elif listing and STANDARD_CELL.search(name):
                size.cells += count
                size.flops += count if name in flops else 0
            elif listing:
                size.macros[name] += count
    if size.cells == 0 or size.flops == 0:
        fail(f"no cell or flop count for {level} in {path}")
    return size


def number(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def module_text(module, size, own=False):
    text = f"``{module}``" + (", own cells" if own else "")
    if size.instances > 1:
        text += f", {size.instances} instances"
    for name, count in sorted(size.macros.items()):
        if count:
            text += f", {count} ``{name}``"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("statistics", help="stat -json of the hierarchical synthesis")
    parser.add_argument("flat", help="synth_stat.txt of the flow's flat synthesis")
    arguments = parser.parse_args()

    try:
        with open(arguments.statistics) as text:
            statistics = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.statistics}: {error}")
    try:
        design = Design(statistics, arguments.level)
        counted = sum(count for name, count in statistics["design"]["num_cells_by_type"].items()
                      if STANDARD_CELL.search(name))
    except KeyError as error:
        fail(f"{arguments.statistics} has no {error}, so it is not the output of stat -json -top")
    total = design.whole(design.top)
    rows = unit_rows(design, arguments.level)

    # Collect the logic outside the units, which must be what the units leave of the level
    units = {module for label, module, parent, size, own in rows if parent is None}
    rest, owners = design.outside(units)
    left = Size()
    left.add(total)
    for label, module, parent, size, own in rows:
        if parent is None:
            left.add(size, -1)
    if (rest.cells, rest.flops) != (left.cells, left.flops):
        fail(f"the units overlap: {left.cells} cells are left outside them, and {rest.cells} are found")

    # Check the sum against Yosys's own count of the hierarchy
    if counted != total.cells:
        fail(f"units add up to {total.cells} cells, and Yosys counts {counted}")
    flat = flat_size(arguments.flat, arguments.level, design.flops)

    print(f".. list-table:: Synthesized cells of ``{arguments.level}`` by unit (``make unit-sizes``)")
    print("   :header-rows: 1")
    print()
    table = [("Unit", "Module", "Cells", "Flops", "Share of the level")]
    for label, module, parent, size, own in rows:
        name = f"{label} (in {parent})" if parent else label
        table.append((name, module_text(module, size, own), number(size.cells), number(size.flops),
                      share(size.cells, total.cells)))
    owned = " and ".join(f"``{name}``" for name in owners) + ", own cells"
    for name, count in sorted(rest.macros.items()):
        owned += f", {count} ``{name}``"
    table.append((REST[arguments.level], owned, number(rest.cells), number(rest.flops),
                  share(rest.cells, total.cells)))
    table.append(("total, hierarchy kept", module_text(arguments.level, total), number(total.cells),
                  number(total.flops), "100.0%"))
    table.append(("total, flat synthesis", module_text(arguments.level, flat), number(flat.cells),
                  number(flat.flops), ""))
    for row in table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}".rstrip())
    print()


main()

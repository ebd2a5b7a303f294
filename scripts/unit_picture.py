#!/usr/bin/env python3
# Unit picture of the routed top

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units in legend order, each with the pattern of its instance path and its colour. The first
# pattern that matches takes the cell, so the parts of the release unit come ahead of its own logic.
UNITS = [
    ("intake", r"u_intake\.", 0xE6194B),
    ("pending pool", r"u_pool\.", 0x3CB44B),
    ("stream scheduler", r"u_scheduler\.", 0x4363D8),
    ("layout table", r"u_layout\.", 0xF58231),
    ("layout walker", r"u_walker\.", 0x911EB4),
    ("die credits", r"u_credits\.", 0x42D4F4),
    ("completion boundaries", r"u_release\.(g_group[^.]*\.)?u_boundary\.", 0x9A6324),
    ("walker and malformed inputs", r"u_release\.u_(local|malformed)\.", 0xFABED4),
    ("completion pipeline", r"u_release\.u_pipeline\.", 0xBFEF45),
    ("release select", r"u_release\.u_select\.", 0x469990),
    ("release output", r"u_release\.u_output\.", 0xDCBEFF),
    ("release arbiter and tag tables", r"u_release\.", 0xF032E6),
    ("group boundaries", r"u_boundary[0-9]+\.", 0xFFE119),
    ("reset synchronizer", r"u_reset_sync\.", 0x800000),
    ("top's own logic", r"", 0x000075),
]
OWN_LOGIC = UNITS[-1][0]

# Cells that the flow adds, by master type or by the name that the flow gives them, in legend order
FLOW_KINDS = [
    ("clock tree cells", r"(clkbuf|clkload|clock)_", 0x000000),
    ("port buffers", r"port_buffer_[0-9]+$", 0x4D4D4D),
    ("repair buffers", r"(place|wire|load_slew|rebuffer|split|max_length|max_cap|fanout|clone|gate_clone)[0-9]+$", 0x808080),
    ("hold buffers", r"hold[0-9]+$", 0xB5A488),
    ("tie cells", None, 0x5F7F8F),
    ("taps and end caps", None, 0xC8C8C8),
    ("fill", None, 0xEDEDED),
]
FILL_TYPES = {"CORE_SPACER"}
TAP_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT"}
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
MACRO_TYPES = {"BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT"}

# Scan and clock pins, which tie units together without carrying their logic
SIDE_PINS = {"SI", "SE", "CLK"}


def fail(message):
    sys.exit(f"picture: {message}")


class Net:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.pins = []
        self.ports = []
        self.wires = []


class Boxes:
    """Instances, nets and clock wires of the top, as the box dump writes them."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        self.layout = path
        self.dbu = None
        self.die = None
        self.instances = []
        self.nets = []
        net = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                tag = fields[0]
                if tag == "inst":
                    name, master, kind = fields[1:4]
                    self.instances.append((name, master, kind, db.Box(*map(int, fields[4:8]))))
                elif tag == "pin":
                    net.pins.append((fields[1], fields[2], fields[3]))
                elif tag == "wire":
                    net.wires.append((fields[1], db.Box(*map(int, fields[2:6]))))
                elif tag == "net":
                    net = Net(fields[1], fields[2])
                    self.nets.append(net)
                elif tag == "port":
                    net.ports.append((fields[1], fields[2], db.Box(*map(int, fields[3:7]))))
                elif tag == "dbu":
                    self.dbu = int(fields[1])
                elif tag == "die":
                    self.die = db.Box(*map(int, fields[1:5]))
                elif tag == "#":
                    match = re.search(r" from (\S+)$", line.strip())
                    if match:
                        self.layout = match.group(1)
        if self.dbu is None or self.die is None or not self.instances:
            fail(f"{path} holds no outline or no instances")

    def um(self, value):
        return int(round(value * self.dbu))


def short_name(name):
    return name.replace("\\", "")


def macro_label(name, master):
    if master == "channel_group":
        return short_name(name)
    match = re.search(r"g_macro\\?\[([0-9]+)\\?\]", name)
    if match:
        return f"{name.split('.')[0]} SRAM {match.group(1)}"
    return ".".join(part for part in short_name(name).split(".") if part != "u_macro")


class Canvas:
    """Boxes and text on numbered layers, drawn in order by KLayout, the last on top."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.dbu = dbu
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.text_shapes = None

    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(db.LayerInfo(number, 0))
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width))
        return self.cell.shapes(index)

    def text(self, shapes, string, x, y, height):
        region = self.font.text(string.upper(), self.layout.dbu, height / self.font.dheight())
        shapes.insert(region.moved(x, y))
        return region.bbox().width()

    def text_width(self, string, height):
        return self.font.text(string.upper(), self.layout.dbu, height / self.font.dheight()).bbox().width()

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        scale = self.layout.dbu
        target = db.DBox(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
        height = int(round(width * box.height() / box.width()))
        part = path + ".part.png"
        view.save_image_with_options(part, width, height, 0, 1, 0, target, False)
        os.replace(part, path)
        print(f"picture: wrote {path} ({width} x {height}, {os.path.getsize(path) // 1024} KB)")


def draw_legend(canvas, rows, x, y, line):
    """Draw a colour square and a row of text for each entry, top down from y. The first column is
    set left, the others right, each as wide as its widest text."""
    height = 0.55 * line / canvas.dbu
    gap = int(1.5 * line)
    columns = max(len(texts) for shapes, texts in rows)
    widths = [0] * columns
    for shapes, texts in rows:
        for index, text in enumerate(texts[1:], 1):
            widths[index] = max(widths[index], canvas.text_width(text, height))
        if len(texts) > 1:
            widths[0] = max(widths[0], canvas.text_width(texts[0], height))
    start = x + int(1.3 * line)
    right = start
    for shapes, texts in rows:
        if shapes is not None:
            shapes.insert(db.Box(x, y - int(0.8 * line), x + int(0.8 * line), y))
        edge = start + widths[0]
        for index, text in enumerate(texts):
            width = canvas.text_width(text, height)
            if index == 0:
                canvas.text(canvas.text_shapes, text, start, y - int(0.7 * line), height)
                right = max(right, start + width)
                continue
            edge += gap + widths[index]
            canvas.text(canvas.text_shapes, text, edge - width, y - int(0.7 * line), height)
            right = max(right, edge)
        y -= line
    return y, right


def draw_macros(canvas, boxes, shapes, text_shapes, height):
    """Outline the partitions and memories and write each one's name in it, upright in a tall one."""
    for name, master, kind, box in boxes.instances:
        if kind not in MACRO_TYPES:
            continue
        shapes.insert(box)
        label = macro_label(name, master)
        upright = master != "channel_group" and box.height() > box.width()
        room = 0.9 * (box.height() if upright else box.width())
        size = height * min(1.0, room / canvas.text_width(label, height))
        region = canvas.font.text(label.upper(), canvas.layout.dbu, size / canvas.font.dheight())
        if upright:
            region = region.transformed(db.Trans(db.Trans.R90))
        text_box = region.bbox()
        y = box.center().y if upright else box.top - boxes.um(2.0 * size)
        text_shapes.insert(region.moved(box.center().x - text_box.center().x, y - text_box.center().y))


# Read the port connections of the RTL, to find the unit that drives a net of the top
def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            outputs = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)", body))
            instances = []
            pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(((?:[^();]|\((?:[^()]|\([^()]*\))*\))*)\)\s*;"
            for instance in re.finditer(pattern, body):
                kind, instance_name, ports = instance.groups()
                connections = re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports)
                instances.append((kind, instance_name, connections))
            modules[name] = (outputs, instances)
    return modules


def drivers_of(modules, module, net):
    """Instance paths below a module whose output ports drive a net of it."""
    found = []
    for kind, instance, connections in modules[module][1]:
        if kind not in modules:
            continue
        for port, expression in connections:
            if port in modules[kind][0] and net in re.findall(r"[A-Za-z_]\w*", expression):
                below = drivers_of(modules, kind, port)
                found += [f"{instance}.{path}" for path in below] if below else [instance]
    return found


def unit_of_path(path):
    for label, pattern, colour in UNITS[:-1]:
        if re.match(pattern, path + "."):
            return label
    return OWN_LOGIC


def flow_kind(name, master, kind):
    if kind in FILL_TYPES:
        return "fill"
    if kind in TAP_TYPES:
        return "taps and end caps"
    if kind in TIE_TYPES or master.startswith("TIE"):
        return "tie cells"
    for label, pattern, colour in FLOW_KINDS:
        if pattern and re.match(pattern, name):
            return label
    return None


def classify(boxes, modules, top):
    """Units read from the names, flow kinds, and the cells that the names leave without a unit."""
    owners = {}
    named = {}
    kinds = {}
    unnamed = []
    for name, master, kind, box in boxes.instances:
        if kind in MACRO_TYPES:
            if master != "channel_group":
                named[name] = unit_of_path(name)
            continue
        flow = flow_kind(name, master, kind)
        if flow:
            kinds[name] = flow
            continue
        if "." in name:
            named[name] = unit_of_path(name)
            continue
        if re.match(r"_[0-9]+_$", name):
            unnamed.append(name)
            continue

        # A register that Yosys named after a net of the top belongs to the unit that drives the net
        base = re.sub(r"\\\[.*$", "", name.split("$")[0])
        if base not in owners:
            paths = drivers_of(modules, top, base)
            owners[base] = unit_of_path(paths[0]) if paths and len({unit_of_path(p) for p in paths}) == 1 else None
        if owners[base]:
            named[name] = owners[base]
        elif "$_" in name:
            named[name] = OWN_LOGIC
        else:
            unnamed.append(name)
    return named, kinds, unnamed


def infer_units(boxes, named, order):
    """Give every other cell the unit of the registers nearest to it in logic depth, on the side of its
    loads or of its drivers, by majority, and by the votes of both sides where they are as near."""
    loads = defaultdict(set)
    drivers = defaultdict(set)
    for net in boxes.nets:
        if net.kind == "CLOCK":
            continue
        sources = [instance for io, instance, pin in net.pins if io == "OUTPUT"]
        sinks = [instance for io, instance, pin in net.pins if io != "OUTPUT" and pin not in SIDE_PINS]
        for source in sources:
            loads[source].update(sinks)
            for sink in sinks:
                drivers[sink].add(source)
    rank = {label: index for index, label in enumerate(order)}

    def majority(votes):
        return min(votes, key=lambda label: (-votes[label], rank[label]))

    # Spread the units out from the registers one level at a time, each way, keeping the votes
    def spread(towards, away):
        depth = dict.fromkeys(named, 0)
        votes = {}
        frontier = set(named)
        level = 0
        while frontier:
            level += 1
            reached = {cell for done in frontier for cell in towards[done] if cell not in depth}
            for cell in reached:
                votes[cell] = Counter(named[other] if other in named else majority(votes[other])
                                      for other in away[cell] if depth.get(other) == level - 1)
            depth.update(dict.fromkeys(reached, level))
            frontier = reached
        return depth, votes

    after, after_votes = spread(drivers, loads)
    before, before_votes = spread(loads, drivers)
    units = dict(named)
    for cell in set(after_votes) | set(before_votes):
        if cell in units:
            continue
        forward = after.get(cell)
        backward = before.get(cell)
        if backward is None or (forward is not None and forward < backward):
            units[cell] = majority(after_votes[cell])
        elif forward is None or backward < forward:
            units[cell] = majority(before_votes[cell])
        else:
            units[cell] = majority(after_votes[cell] + before_votes[cell])
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="box dump of scripts/picture_boxes.tcl")
    parser.add_argument("png")
    parser.add_argument("--rtl", action="append", default=[], help="RTL source, read for the port connections")
    parser.add_argument("--top", default="read_planner")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()
    for path in args.rtl:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    modules = read_modules(args.rtl)
    if args.top not in modules:
        fail(f"module {args.top} is not in the RTL given")

    # Sort the cells
    boxes = Boxes(args.boxes)
    print(f"picture: {len(boxes.instances)} instances, {len(boxes.nets)} nets from {args.boxes}")
    named, kinds, unnamed = classify(boxes, modules, args.top)
    order = [label for label, pattern, colour in UNITS]
    units = infer_units(boxes, named, order)
    others = [name for name in unnamed if not re.match(r"_[0-9]+_$", name)]
    if others:
        print(f"picture: {len(others)} cells of other names go by their connections, such as {others[0]}")
    left = [name for name in unnamed if name not in units]
    if left:
        print(f"picture: {len(left)} cells reach no unit and count as {OWN_LOGIC}, such as {left[0]}")

    # Draw fill and taps first, then the units, the flow's cells and the macros
    canvas = Canvas(boxes.dbu)
    canvas.layer(0xFFFFFF, 0x000000, hollow=True).insert(boxes.die)
    layers = {}
    for label, pattern, colour in reversed(FLOW_KINDS[-2:]):
        layers[label] = canvas.layer(colour)
    for label, pattern, colour in UNITS:
        layers[label] = canvas.layer(colour)
    for label, pattern, colour in FLOW_KINDS[:-2]:
        layers[label] = canvas.layer(colour)
    macro_shapes = canvas.layer(0x000000, 0x000000, hollow=True, width=2)
    canvas.text_shapes = canvas.layer(0x000000)

    total = Counter()
    by_name = Counter()
    fill = db.Region()
    for name, master, kind, box in boxes.instances:
        if kind in MACRO_TYPES:
            continue
        label = kinds.get(name) or units.get(name, OWN_LOGIC)
        total[label] += 1
        if name in named:
            by_name[label] += 1
        if label == "fill":
            fill.insert(box)
        else:
            layers[label].insert(box)
    layers["fill"].insert(fill.merged())
    draw_macros(canvas, boxes, macro_shapes, canvas.text_shapes, 4.0)

    # Write the legend to the right of the die
    line = boxes.um(6.0)
    x = boxes.die.right + boxes.um(12.0)
    y = boxes.die.top - boxes.um(1.0)
    standard = sum(count for label, count in total.items() if label not in ("fill", "taps and end caps"))
    rows = [(None, [f"read_planner, {standard:,} standard cells"]),
            (None, ["unit", "cells", "by name"])]
    for label, pattern, colour in UNITS:
        rows.append((layers[label], [label, f"{total[label]:,}", f"{by_name[label]:,}"]))
    rows.append((None, ["added by the flow"]))
    for label, pattern, colour in FLOW_KINDS:
        rows.append((layers[label], [label, f"{total[label]:,}"]))
    y, right = draw_legend(canvas, rows, x, y, line)
    notes = ["by name: from the instance path, or from the RTL",
             "for a register named after a net of the top",
             "other cells: the unit of the registers nearest",
             "in logic depth, before or after, by majority",
             f"from {boxes.layout}"]
    y, note_right = draw_legend(canvas, [(None, [note]) for note in notes], x - int(1.04 * line), y - line // 3,
                                int(0.8 * line))

    # Report the counts as the legend shows them
    for label, pattern, colour in UNITS + FLOW_KINDS:
        print(f"picture: {label}: {total[label]} cells, {by_name[label]} by name")
    print(f"picture: {standard} standard cells without fill and taps")
    frame = db.Box(boxes.die.left - boxes.um(4.0), boxes.die.bottom - boxes.um(4.0),
                   max(right, note_right) + boxes.um(4.0), boxes.die.top + boxes.um(4.0))
    canvas.save(args.png, frame, args.width)


if __name__ == "__main__":
    main()

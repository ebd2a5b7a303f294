#!/usr/bin/env python3
# Clock picture of the routed top

import argparse
import re
from collections import Counter

import klayout.db as db

from unit_picture import FILL_TYPES, MACRO_TYPES, TAP_TYPES, Boxes, Canvas, draw_legend, draw_macros, fail

# Levels of the tree from the port down, each with the pattern of its net names, its colour, the
# width in um at which its wires are drawn and the size of the marks on its buffers. A net that an
# ICG drives is a gated net whatever its name.
LEVELS = [
    ("clock port net", None, 0xE6194B, 1.4, 2.4),
    ("trunk", r"clock_trunk_", 0xF58231, 1.4, 2.4),
    ("h-tree", r"clock_(tree|middle|branch|leaf)_", 0x911EB4, 1.4, 2.4),
    ("taps and padding chains", r"clock_(pad|tap|gate_[0-9]+)_", 0x3CB44B, 1.0, 1.8),
    ("tree below the taps", r"clknet_(?!leaf_)", 0x4363D8, 0.8, 1.4),
    ("leaf nets", r"(clknet_leaf_|clock_memory_)", 0x00A0C8, 0.5, 1.0),
    ("gated nets", None, 0xC08000, 0.5, 1.0),
    ("other clock nets", None, 0x808080, 0.5, 1.0),
]
GATED = "gated nets"


def level_of(net, masters):
    if any(io == "INPUT" for io, name, box in net.ports):
        return LEVELS[0][0]
    drivers = [masters.get(instance, "") for io, instance, pin in net.pins if io == "OUTPUT"]
    if any(master.startswith("ICG") for master in drivers):
        return GATED
    for label, pattern, colour, width, mark in LEVELS:
        if pattern and re.match(pattern, net.name):
            return label
    return LEVELS[-1][0]


def widened(box, width):
    """A wire shape at least the given width across, so that it shows at the picture's scale."""
    if box.width() >= box.height():
        grow = max(0, (width - box.height()) // 2)
        return box.enlarged(0, grow)
    grow = max(0, (width - box.width()) // 2)
    return box.enlarged(grow, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="box dump of scripts/picture_boxes.tcl")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    boxes = Boxes(args.boxes)
    masters = {name: master for name, master, kind, box in boxes.instances}
    centres = {name: box.center() for name, master, kind, box in boxes.instances}
    clock_nets = [net for net in boxes.nets if net.kind == "CLOCK"]
    if not clock_nets:
        fail(f"{args.boxes} holds no clock net")
    if not any(net.wires for net in clock_nets):
        fail(f"{args.boxes} holds no routed clock wire")

    # Faint cells and macro outlines below the tree
    canvas = Canvas(boxes.dbu)
    canvas.layer(0xFFFFFF, 0x000000, hollow=True).insert(boxes.die)
    cells = canvas.layer(0xE4E4E4)
    for name, master, kind, box in boxes.instances:
        if kind not in MACRO_TYPES and kind not in FILL_TYPES and kind not in TAP_TYPES:
            cells.insert(box)
    macro_shapes = canvas.layer(0xA0A0A0, 0xA0A0A0, hollow=True, width=2)
    canvas.text_shapes = canvas.layer(0xA0A0A0)
    draw_macros(canvas, boxes, macro_shapes, canvas.text_shapes, 4.0)

    # Wires, the lowest level first so that the trunk and the H-tree lie on top
    wires = {}
    for label, pattern, colour, width, mark in reversed(LEVELS):
        wires[label] = canvas.layer(colour)
    widths = {entry[0]: boxes.um(entry[3]) for entry in LEVELS}
    nets = Counter()
    length = Counter()
    drivers = {}
    gates = []
    for net in clock_nets:
        label = level_of(net, masters)
        nets[label] += 1
        for layer, box in net.wires:
            wires[label].insert(widened(box, widths[label]))
            length[label] += abs(box.width() - box.height())
        for io, instance, pin in net.pins:
            if io != "OUTPUT":
                continue
            if masters.get(instance, "").startswith("ICG"):
                gates.append(instance)
            else:
                drivers[instance] = label

    # Mark each buffer and inverter of the tree in the colour of the net it drives, and each clock gate
    marks = {label: canvas.layer(colour, 0x000000) for label, pattern, colour, width, mark in LEVELS}
    gate_marks = canvas.layer(0x000000, 0x000000, hollow=True)
    sizes = {entry[0]: boxes.um(entry[4] / 2) for entry in LEVELS}
    buffers = Counter()
    for instance, label in drivers.items():
        centre = centres[instance]
        size = sizes[label]
        marks[label].insert(db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
        buffers[label] += 1
    size = sizes[GATED]
    for instance in gates:
        centre = centres[instance]
        gate_marks.insert(db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))

    # Name the clock port below the die edge
    canvas.text_shapes = canvas.layer(0x000000)
    for net in clock_nets:
        for io, name, box in net.ports:
            if io == "INPUT":
                canvas.text(canvas.text_shapes, name, box.left, boxes.die.bottom - boxes.um(6.0), 4.0)

    # Legend with the nets, routed length and driving cells of each level
    line = boxes.um(6.0)
    x = boxes.die.right + boxes.um(12.0)
    y = boxes.die.top - boxes.um(1.0)
    rows = [(None, [f"read_planner clock, {len(clock_nets):,} nets"]),
            (None, ["level", "nets", "routed um", "buffers"])]
    for label, pattern, colour, width, mark in LEVELS:
        if nets[label] or label != LEVELS[-1][0]:
            rows.append((marks[label], [label, f"{nets[label]:,}", f"{length[label] / boxes.dbu:,.0f}",
                                        f"{buffers[label]:,}"]))
    rows.append((gate_marks, ["clock gates", f"{len(gates):,}"]))
    y, right = draw_legend(canvas, rows, x, y, line)
    notes = ["filled squares: buffers and inverters, in the colour of the net they drive",
             "open squares: clock gates",
             "the partitions' own trees are in their views and not drawn",
             f"from {boxes.layout}"]
    y, note_right = draw_legend(canvas, [(None, [note]) for note in notes], x - int(1.04 * line), y - line // 3,
                                int(0.8 * line))
    for label, pattern, colour, width, mark in LEVELS:
        print(f"picture: {label}: {nets[label]} nets, {length[label] / boxes.dbu:.0f} um, {buffers[label]} buffers")
    print(f"picture: clock gates: {len(gates)}")

    frame = db.Box(boxes.die.left - boxes.um(4.0), boxes.die.bottom - boxes.um(8.0),
                   max(right, note_right) + boxes.um(4.0), boxes.die.top + boxes.um(4.0))
    canvas.save(args.png, frame, args.width)


if __name__ == "__main__":
    main()

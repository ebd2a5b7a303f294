#!/usr/bin/env python3
# GDS of a finished level

import os
import re
import sys

import klayout.db as db

# Cells that have no layout of their own: the fake SRAMs and register files
ALLOWED_EMPTY = re.compile(r"fake")


def read_views(build):
    """The LEF and GDS files that the finish stage names, in its order."""
    lefs = []
    gds_files = []
    with open(os.path.join(build, "final.views")) as views:
        for line in views:
            kind, path = line.split()
            (lefs if kind == "lef" else gds_files).append(path)
    return lefs, gds_files


def fill_from(layout, path, block=False):
    """Give each empty cell of the layout the content of the cell of the same name in a GDS file."""
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        raise SystemExit(f"{path}: database unit {source.dbu}, not {layout.dbu}")

    # Rename a block's via that shares its name with another of the level's own. Both levels'
    # grids generate via names from the cut array, so equal names can hold different cuts.
    if block:
        suffix = source.top_cell().name
        for source_cell in list(source.each_cell()):
            target = layout.cell(source_cell.name)
            if source_cell.name.startswith("VIA_") and target is not None and not target.is_empty() \
                    and target.bbox() != source_cell.bbox():
                renamed = f"{source_cell.name}_{suffix}"
                print(f"{path}: via {source_cell.name} differs from the level's own, kept as {renamed}")
                source.rename_cell(source_cell.cell_index(), renamed)

    layers = db.LayerMapping()
    layers.create_full(layout, source)
    filled = 0
    for index in source.each_cell_top_down():
        source_cell = source.cell(index)
        target = layout.cell(source_cell.name)
        if target is None:
            continue
        if not target.is_empty():
            # A via or cell that both hold must be the same, or the merge would change one of them
            if target.bbox() != source_cell.bbox():
                raise SystemExit(f"{path}: cell {source_cell.name} differs from the one already in the layout")
            continue
        target.copy_shapes(source_cell, layers)
        for inst in source_cell.each_inst():
            child = layout.cell(inst.cell.name) or layout.create_cell(inst.cell.name)
            array = inst.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)
        filled += 1
    print(f"{path}: {filled} cells")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds.py LEVEL BUILD [BLOCK_GDS]...")
    design, build = sys.argv[1], sys.argv[2]
    block_gds = sys.argv[3:]
    lefs, cell_gds = read_views(build)

    # Read the DEF with the kit's layer map. The LEF files are given with their full paths, since
    # the paths in the technology file count from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(os.path.join(build, "final.def"), options)
    top = layout.cell(design)
    print(f"Read {design} from final.def with {len(lefs)} LEF files")

    # Drop the LEF views of the cells, keeping the DEF's vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the cells from the hardened blocks first, then from the kit
    for path in block_gds:
        fill_from(layout, path, block=True)
    for path in cell_gds:
        fill_from(layout, path)

    # Stop on a cell left without layout, other than the fake memories
    missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    for name in missing:
        print(f"{name} has no layout{', as expected' if ALLOWED_EMPTY.match(name) else ''}")
    missing = [name for name in missing if not ALLOWED_EMPTY.match(name)]
    if missing:
        sys.exit(f"no layout for {', '.join(missing)}")

    # Keep only the design and what it holds
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(design).copy_tree(top)
    path = os.path.join(build, "final.gds")
    output.write(path)
    print(f"Wrote {path}")


main()

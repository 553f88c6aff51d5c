#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map, the cells taken from their own GDS."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--black-box", default="^$", help="cells that have no GDS and stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # READ THE DEF
    # The technology file's LEF paths count from the DEF's folder, so they are replaced by
    # absolute ones: a missing technology LEF only warns and drops the vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: {arguments.def_file} has no cell {arguments.top}")
    instances = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))

    # CELLS FROM THEIR OWN GDS
    # The LEF views of the cells are emptied, and reading the cell libraries fills them by
    # name. Via cells and the top keep what the DEF gave them.
    placed = set(inst.cell.name for inst in top.each_inst())
    for name in placed:
        cell = layout.cell(name)
        if cell.name.startswith("VIA_"):
            continue
        cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # BLACK BOXES AND MISSING CELLS
    black_box = re.compile(arguments.black_box)
    missing = []
    boxes = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if black_box.search(name):
                boxes.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # VIAS
    via_shapes = 0
    for index in layout.layer_indexes():
        if re.fullmatch(r"V\d", layout.get_info(index).name or ""):
            via_shapes += top.dbbox_per_layer(index).empty() is False
    if via_shapes == 0:
        sys.exit("gds_merge: the layout has no vias, so the technology LEF was not read")

    # WRITE THE TOP AND ITS CELLS
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"gds_merge: {arguments.out}: {instances} instances of {len(placed)} cells, "
          f"{len(boxes)} black boxes ({', '.join(boxes)})")


if __name__ == "__main__":
    main()

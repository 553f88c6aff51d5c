#!/usr/bin/env python3
"""Write a bad-input copy of a GDS: one placed cell of the top moved, or one rectangle added on a layer."""

import argparse
import sys

import klayout.db as db

SEARCH_PITCH_UM = 1.0
CLEARANCE_UM = 0.2                          # free space kept around an added rectangle


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True, help="GDS to copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--instance", help="name of the instance to move")
    change.add_argument("--cell", help="move the first instance of this master, in name order")
    change.add_argument("--add-box", metavar="LAYER/DATATYPE", help="add a rectangle on this layer")
    parser.add_argument("--dx", type=float, default=0.054, help="offset in um (default: one site)")
    parser.add_argument("--dy", type=float, default=0.0, help="offset in um")
    parser.add_argument("--size", type=float, default=0.072, help="side of the added rectangle in um")
    parser.add_argument("--at", help="lower left corner x,y in um of the added rectangle "
                                     "(default: the first free place on the layer)")
    return parser.parse_args()


def read_top(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("%s: cannot read: %s" % (path, error))
    if name:
        top = layout.cell(name)
        if top is None:
            raise InputError("%s: no cell %s" % (path, name))
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError("%s: %d top cells, name one with --top" % (path, len(tops)))
    return layout, tops[0]


# MOVE
def find_instance(top, instance_name, cell_name):
    found = None
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        name = str(name)
        if instance_name is not None and name == instance_name:
            return instance, name
        if cell_name is not None and instance.cell.name == cell_name and (found is None or name < found[1]):
            found = (instance, name)
    if found is None:
        raise InputError("no instance %s in %s" % (instance_name or "of " + cell_name, top.name))
    return found


def move_instance(layout, top, arguments):
    if arguments.dx == 0 and arguments.dy == 0:
        raise InputError("the offset is zero")
    instance, name = find_instance(top, arguments.instance, arguments.cell)
    was = instance.dcplx_trans
    instance.transform(db.DTrans(arguments.dx, arguments.dy))
    return "moved %s (%s) from %s to %s" % (name, instance.cell.name, was, instance.dcplx_trans)


# ADD A RECTANGLE
def free_place(top, index, size, dbu):
    """First place, in rows from the lower left, with nothing on the layer within the clearance."""
    outline = top.bbox()
    pitch = int(round(SEARCH_PITCH_UM / dbu))
    clearance = int(round(CLEARANCE_UM / dbu))
    y = outline.bottom + pitch
    while y + size + pitch <= outline.top:
        x = outline.left + pitch
        while x + size + pitch <= outline.right:
            box = db.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_overlapping(index, box.enlarged(clearance, clearance)).at_end():
                return box
            x += pitch
        y += pitch
    raise InputError("no free place on the layer in %s" % top.name)


def add_box(layout, top, arguments):
    try:
        layer, datatype = (int(part) for part in arguments.add_box.split("/"))
    except ValueError:
        raise InputError("--add-box takes LAYER/DATATYPE, not %s" % arguments.add_box)
    if arguments.size <= 0:
        raise InputError("the rectangle needs a positive size")
    index = layout.layer(layer, datatype)
    size = int(round(arguments.size / layout.dbu))
    if arguments.at:
        x, y = (int(round(float(part) / layout.dbu)) for part in arguments.at.split(","))
        box = db.Box(x, y, x + size, y + size)
    else:
        box = free_place(top, index, size, layout.dbu)
    top.shapes(index).insert(box)
    return "added %s on %d/%d" % (box.to_dtype(layout.dbu), layer, datatype)


def main():
    arguments = parse_arguments()
    layout, top = read_top(arguments.source, arguments.top)
    if arguments.add_box:
        change = add_box(layout, top, arguments)
    else:
        change = move_instance(layout, top, arguments)
    layout.write(arguments.out)
    print("gds_move_cell: %s; written to %s" % (change, arguments.out))


if __name__ == "__main__":
    try:
        main()
    except (InputError, RuntimeError, ValueError) as error:
        print("gds_move_cell: %s" % error)
        sys.exit(2)

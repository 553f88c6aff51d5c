#!/usr/bin/env python3

import os

import spare_case

MOVED = "spare_c18_"                        # a grid cluster in the middle of the core
BESIDE = "spare_c19_"                       # the next grid cluster to the east
ROWS_ABOVE = 6                              # even, so that every row keeps its orientation


def origin(layout, prefix):
    places = [layout.placement(name) for name in layout.components if name.startswith(prefix)]
    if not places:
        spare_case.stop("no cell named %s*" % prefix)
    xs = [place[1] for place in places]
    ys = [place[2] for place in places]
    return min(xs), min(ys), (max(ys) - min(ys)) // 2


def main():
    arguments = spare_case.arguments("Move one whole cluster onto another cluster's neighbourhood")
    layout = spare_case.Def(arguments.def_file)
    x, y, _ = origin(layout, MOVED)
    target_x, target_y, row_height = origin(layout, BESIDE)
    dx, dy = target_x - x, target_y + ROWS_ABOVE * row_height - y
    moved = [name for name in layout.components if name.startswith(MOVED)]
    for name in moved:
        layout.move(name, dx, dy)
    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%d cells of %s* moved by (%d, %d) dbu, above %s*" % (len(moved), MOVED, dx, dy, BESIDE))


if __name__ == "__main__":
    main()

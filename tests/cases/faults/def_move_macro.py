#!/usr/bin/env python3

import argparse
import re
import sys

PLACEMENT = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description="Move one placed component of a DEF, in place")
    parser.add_argument("instance", help="such as g_state[0].u_collar.u_macro")
    parser.add_argument("dx", type=float, help="um to the east")
    parser.add_argument("dy", type=float, help="um to the north")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.read().split("\n")

    # COMPONENTS ENTRY
    scale = None
    moved = 0
    for index, line in enumerate(lines):
        units = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if units:
            scale = int(units.group(1))
            continue
        match = PLACEMENT.match(line)
        if not match or match.group(2).replace("\\", "") != arguments.instance:
            continue
        if scale is None:
            sys.exit("def_move_macro: no UNITS line ahead of the components in %s" % arguments.def_file)
        x = int(match.group(3)) + round(arguments.dx * scale)
        y = int(match.group(4)) + round(arguments.dy * scale)
        lines[index] = "%s%d %d%s" % (match.group(1), x, y, match.group(5))
        moved += 1
    if moved != 1:
        sys.exit("def_move_macro: %d placed entries of %s in %s" % (moved, arguments.instance, arguments.def_file))

    with open(arguments.def_file, "w") as handle:
        handle.write("\n".join(lines))
    print("moved %s by (%g, %g) um" % (arguments.instance, arguments.dx, arguments.dy))


if __name__ == "__main__":
    main()

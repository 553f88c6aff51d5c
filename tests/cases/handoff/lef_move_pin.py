#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pin", help="pin whose shapes move, such as mac_data[7]")
    parser.add_argument("offset", type=float, help="move along the pin's edge, in um")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    # The pin's RECT lines move along its edge: in y for an east or west pin, else in x
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        if line.strip() == "PIN %s" % arguments.pin:
            inside = True
        elif inside and line.strip() == "END %s" % arguments.pin:
            break
        elif inside:
            match = re.match(r"^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;$", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
                upright = (x1 - x0) < (y1 - y0)
                if upright:
                    x0, x1 = x0 + arguments.offset, x1 + arguments.offset
                else:
                    y0, y1 = y0 + arguments.offset, y1 + arguments.offset
                lines[number] = "%s  %.3f %.3f %.3f %.3f ;" % (match.group(1), x0, y0, x1, y1)
                moved += 1
    if moved == 0:
        sys.exit("%s has no shape of pin %s" % (arguments.source, arguments.pin))

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print("%s: %d shapes moved by %g um" % (arguments.pin, moved, arguments.offset))


if __name__ == "__main__":
    main()

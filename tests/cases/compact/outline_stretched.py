#!/usr/bin/env python3
"""Bad input: a layout whose die reaches further north than the 3:2 outline."""

import argparse
import re
import sys

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--north", type=float, default=10.0, help="um added to the die's north edge")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = DIEAREA.search(text)
    if not units or not die:
        sys.exit("outline_stretched: no units or rectangular die area in %s" % arguments.source)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    y1 += round(arguments.north * int(units.group(1)))
    text = text[:die.start()] + "DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x1, y1) + text[die.end():]

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print("outline_stretched: die of %s raised by %g um to %d dbu, written to %s"
          % (arguments.source, arguments.north, y1, arguments.target))


if __name__ == "__main__":
    main()

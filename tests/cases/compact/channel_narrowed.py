#!/usr/bin/env python3
"""Bad input: a template macro moved into the channel that it faces."""

import argparse
import re
import sys

PLACEMENT = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|COVER) \( )(-?\d+)( -?\d+ \).*)$")

# The east macro of bank 0's first pair faces template_channel_0_bank0 with its pins on the
# west, so a move to the west narrows that channel.
MACRO = "g_template[1].u_collar.u_macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--west", type=float, default=2.0, help="um moved to the west")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")
    units = next((int(match.group(1)) for match in (re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                                                    for line in lines) if match), None)
    if units is None:
        sys.exit("channel_narrowed: no UNITS line in %s" % arguments.source)
    moved = 0
    for index, line in enumerate(lines):
        match = PLACEMENT.match(line)
        if match and match.group(2).replace("\\", "") == arguments.macro:
            x = int(match.group(3)) - round(arguments.west * units)
            lines[index] = "%s%d%s" % (match.group(1), x, match.group(4))
            moved += 1
    if moved != 1:
        sys.exit("channel_narrowed: %d placed entries of %s in %s" % (moved, arguments.macro, arguments.source))

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print("channel_narrowed: %s moved %g um west, written to %s" % (arguments.macro, arguments.west, arguments.target))


if __name__ == "__main__":
    main()

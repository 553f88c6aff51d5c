#!/usr/bin/env python3

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_L(\s.*)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("share", type=float, help="share of the LVT logic cells that become SLVT")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    in_components = False
    seen = 0
    swapped = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = COMPONENT.match(line) if in_components else None
            if match and not match.group(2).startswith(PHYSICAL):
                seen += 1
                # Spread the swaps evenly over the cells in file order
                if swapped < arguments.share * seen:
                    line = "%s%s_ASAP7_75t_SL%s\n" % (match.group(1), match.group(2), match.group(3))
                    swapped += 1
            target.write(line)
    if swapped == 0:
        sys.exit("no LVT cell found in %s" % arguments.source)
    print("%d of %d LVT cells swapped to SLVT" % (swapped, seen))


if __name__ == "__main__":
    main()

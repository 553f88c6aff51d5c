#!/usr/bin/env python3
"""Bad input: a layout whose logic cells have grown, as a share of them placed twice."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- )(\S+)( (\S+) .*\+ (?:PLACED|FIXED) .*)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--share", type=float, default=0.3, help="share of the logic cells placed twice")
    arguments = parser.parse_args()

    in_components = False
    seen = 0
    copies = []
    lines = []
    with open(arguments.source) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                lines += copies
            match = COMPONENT.match(line) if in_components else None
            if match and "_ASAP7_75t_" in match.group(4) and not match.group(4).startswith(PHYSICAL):
                seen += 1
                # Spread the copies evenly over the cells in file order
                if len(copies) < arguments.share * seen:
                    copies.append("%sgrown_%d%s\n" % (match.group(1), len(copies), match.group(3)))
            lines.append(line)
    if not copies:
        sys.exit("utilization_over: no placed logic cell in %s" % arguments.source)
    header = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
    count = int(lines[header].split()[1])
    lines[header] = "COMPONENTS %d ;\n" % (count + len(copies))

    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print("utilization_over: %d of %d logic cells placed twice, written to %s" % (len(copies), seen, arguments.target))


if __name__ == "__main__":
    main()

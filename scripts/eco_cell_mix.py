#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = re.sub(r"_ASAP7_75t_\w+$", "", match.group(2))
    if not inside or not cells:
        sys.exit("no components in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Logic cells that one final DEF adds to another, by master")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = components(arguments.before)
    after = components(arguments.after)
    added = collections.Counter(cell for name, cell in after.items()
                                if name not in before and not PHYSICAL.match(cell))
    removed = sum(1 for name, cell in before.items() if name not in after and not PHYSICAL.match(cell))
    for cell, count in sorted(added.items(), key=lambda item: (-item[1], item[0])):
        print("%-10s %4d" % (cell, count))
    print("added %d logic cells, removed %d" % (sum(added.values()), removed))


if __name__ == "__main__":
    main()

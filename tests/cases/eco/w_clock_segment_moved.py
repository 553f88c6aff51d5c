#!/usr/bin/env python3

import re
import sys

# The first wire of two points of this clock net moves one M2 track
NET = "_017336_"
SHIFT = 36
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+(?: TAPER)? )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(\s*;?)$")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["-", NET] and "CLOCK" in words:
            inside = True
            continue
        if inside and words[:1] == ["-"]:
            break
        match = WIRE.match(line) if inside else None
        if match:
            start, x, y, end_x, end_y, tail = match.groups()
            if end_y == "*":
                lines[index] = f"{start}( {x} {int(y) + SHIFT} ) ( {end_x} * ){tail}"
            else:
                lines[index] = f"{start}( {int(x) + SHIFT} {y} ) ( * {end_y} ){tail}"
            print(f"{NET}: '{line.strip()}' is now '{lines[index].strip()}'")
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
            return 0
    print(f"no clock net {NET} with a wire of two points in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

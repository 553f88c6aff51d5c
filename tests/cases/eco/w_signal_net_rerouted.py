#!/usr/bin/env python3

import re
import sys

# A net off the ECO's lists, whose first M4 wire of two points moves up to M6
NET = "_000001_"
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )M4( \( \S+ \S+ \) \( \S+ \S+ \)\s*;?)$")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["-", NET] and "SIGNAL" in words:
            inside = True
            continue
        if inside and words[:1] == ["-"]:
            break
        match = WIRE.match(line) if inside else None
        if match:
            lines[index] = f"{match.group(1)}M6{match.group(2)}"
            print(f"{NET}: '{line.strip()}' is now '{lines[index].strip()}'")
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
            return 0
    print(f"no signal net {NET} with an M4 wire of two points in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

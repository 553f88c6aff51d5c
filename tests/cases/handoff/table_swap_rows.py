#!/usr/bin/env python3

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=int, help="position of a row, counted from 1 below the table's heading")
    parser.add_argument("second", type=int)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    # Rows lie between the second and the third rule of the table; their first column,
    # the position, stays in place, so that only the ports trade places.
    rules = [number for number, line in enumerate(lines) if line.startswith("===") and " =" in line]
    if len(rules) < 3:
        sys.exit("%s holds no table" % arguments.source)
    rows = list(range(rules[1] + 1, rules[2]))
    try:
        first, second = rows[arguments.first - 1], rows[arguments.second - 1]
    except IndexError:
        sys.exit("%s has only %d rows" % (arguments.source, len(rows)))
    width = len(lines[first].split()[0])
    head_first, head_second = lines[first][:width], lines[second][:width]
    lines[first], lines[second] = head_first + lines[second][width:], head_second + lines[first][width:]

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print("rows %d and %d of %s swapped" % (arguments.first, arguments.second, arguments.source))


if __name__ == "__main__":
    main()

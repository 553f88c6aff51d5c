#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import east_pin_order  # noqa: E402


def cannot_run(reason):
    print("FAIL  east order: cannot run, %s" % reason)
    print("FAIL east order check: cannot run")
    sys.exit(2)


# Port names of the committed table, by position from the south-east corner
def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        cannot_run("%s can't be read (%s)" % (path, error.strerror))
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) != 3 or lines[rules[0] + 1].split()[:2] != ["Position", "Port"]:
        cannot_run("%s is not a table of positions and ports" % path)
    ports = {}
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit() or int(fields[0]) in ports:
            cannot_run("%s has a row that does not parse: '%s'" % (path, line))
        ports[int(fields[0])] = fields[1]
    if sorted(ports) != list(range(1, len(ports) + 1)):
        cannot_run("%s does not number its %d rows from 1" % (path, len(ports)))
    return [ports[position] for position in sorted(ports)]


def main():
    parser = argparse.ArgumentParser(description="East pins of a layout in release 1.0's order")
    parser.add_argument("def_file")
    parser.add_argument("table", help="release 1.0's east pin order, as scripts/east_pin_order.py writes it")
    arguments = parser.parse_args()

    release = list(reversed(read_table(arguments.table)))
    if not os.path.isfile(arguments.def_file):
        cannot_run("the layout file '%s' is missing" % arguments.def_file)
    try:
        die, pins = east_pin_order.read_pins(arguments.def_file)
    except SystemExit as stop:
        cannot_run(str(stop.code))

    # EAST EDGE, FROM NORTH TO SOUTH
    # The same edge as the table's: a pin whose centre lies within 1 um of it
    east = sorted((pin for pin in pins if die[2] - pin[3] < 1.0), key=lambda pin: (-pin[4], pin[0]))
    if len(east) < 2:
        cannot_run("%d pins lie on the east edge of %s" % (len(east), arguments.def_file))
    names = [pin[0] for pin in east]
    ys = [pin[4] for pin in east]
    pitches = [upper - lower for upper, lower in zip(ys, ys[1:])]
    print("east pins: %d in %s, %d in release 1.0's table" % (len(names), arguments.def_file, len(release)))
    print("east pins: pitch %.3f um on average (%.3f to %.3f um between neighbours), span %.3f um from y %.3f to %.3f um"
          % (statistics.mean(pitches), min(pitches), max(pitches), ys[0] - ys[-1], ys[-1], ys[0]))

    # ORDER
    # Names only: the derivative's edge is shorter, so the places differ from release 1.0's.
    differ = next((index for index, (name, expected) in enumerate(zip(names, release)) if name != expected), None)
    if differ is None and len(names) != len(release):
        differ = min(len(names), len(release))
    if differ is not None:
        found = names[differ] if differ < len(names) else "no pin"
        expected = release[differ] if differ < len(release) else "no pin"
        print("FAIL  east order: position %d from the north holds %s where release 1.0 has %s"
              % (differ + 1, found, expected))
        print("FAIL east order check: 1 failed on %s" % arguments.def_file)
        sys.exit(1)
    print("ok    east order: %d pins in release 1.0's order from north to south" % len(names))
    print("PASS east order check: %d pins in release 1.0's order on %s" % (len(names), arguments.def_file))


if __name__ == "__main__":
    main()

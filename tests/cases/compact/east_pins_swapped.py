#!/usr/bin/env python3
"""Bad input: two neighbouring east pins that have changed places."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pins", nargs=2, default=["mac_data[200]", "mac_data[201]"])
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("east_pins_swapped: no pin section in %s" % arguments.source)

    # Each pin's entry is its first line, then its port, layer and place, which are swapped
    entries = re.split(r"(?m)^(?=\s*- )", section.group(1))
    found = {}
    for index, entry in enumerate(entries):
        fields = entry.split()
        if len(fields) > 1 and fields[1] in arguments.pins:
            found[fields[1]] = index
    if len(found) != 2:
        sys.exit("east_pins_swapped: found %s of %s in %s" % (sorted(found), arguments.pins, arguments.source))
    first, second = (entries[found[name]].split("\n", 1) for name in arguments.pins)
    entries[found[arguments.pins[0]]] = first[0] + "\n" + second[1]
    entries[found[arguments.pins[1]]] = second[0] + "\n" + first[1]
    text = text[:section.start(1)] + "".join(entries) + text[section.end(1):]

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print("east_pins_swapped: %s and %s exchanged places, written to %s" % (*arguments.pins, arguments.target))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pattern", help="regular expression on the instance name")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    pattern = re.compile(arguments.pattern)

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    changed = 0
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or not pattern.search(match.group(3)):
            index += 1
            continue
        end = index + 1
        while end < len(lines) and not lines[end].strip().startswith(");"):
            end += 1
        pins = {}
        for number in range(index + 1, end):
            found = PIN.match(lines[number])
            if found:
                pins[found.group(1)] = (number, found.group(2))
        output = pins.get("QN") or pins.get("Q")
        if "D" not in pins or output is None:
            index = end + 1
            continue
        # A flop fed from its own output keeps its start value, so from an
        # unknown start it stays unknown whatever the reset does.
        number, _ = pins["D"]
        lines[number] = re.sub(r"\.D\(.*\)", ".D(%s)" % output[1], lines[number])
        changed += 1
        index = end + 1

    if changed == 0:
        sys.exit("no flop matches %s in %s" % (arguments.pattern, arguments.source))
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print("%d flops matching %s hold their start value" % (changed, arguments.pattern))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pin", help="instance/pin whose net is changed, such as g_state[1].u_collar.u_macro/rclk")
    parser.add_argument("factor", type=float, help="multiplies every resistance of that net")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    instance, pin = arguments.pin.rsplit("/", 1)

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    # NAME MAP
    index = None
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map and line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if in_map and match and match.group(2).replace("\\", "") == instance:
            index = match.group(1)
            break
    if index is None:
        sys.exit("%s is not in the name map of %s" % (instance, arguments.source))

    # NET OF THE PIN
    connection = "%s:%s" % (index, pin)
    start = None
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and line.startswith("*I ") and line.split()[1] == connection:
            break
    else:
        sys.exit("no net connects %s in %s" % (arguments.pin, arguments.source))

    section = None
    number = start
    while number < len(lines) and lines[number].strip() != "*END":
        line = lines[number]
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            fields = line.split()
            fields[3] = "%g" % (float(fields[3]) * arguments.factor)
            lines[number] = " ".join(fields)
            changed += 1
        number += 1
    if changed == 0:
        sys.exit("the net of %s has no resistance to change" % arguments.pin)

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print("%s: %d resistances of its net multiplied by %g" % (arguments.pin, changed, arguments.factor))


if __name__ == "__main__":
    main()

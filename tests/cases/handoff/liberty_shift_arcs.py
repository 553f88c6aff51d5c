#!/usr/bin/env python3

import argparse
import re
import sys

# A view that counts the driving cell of its clock port into every arc has that cell's
# delay added to each clock-to-output value and to the clock side of each check: setup
# values fall and hold values rise by it.
SIGNS = {"rising_edge": 1, "falling_edge": 1, "setup_rising": -1, "setup_falling": -1,
         "hold_rising": 1, "hold_falling": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clock", help="related pin whose arcs change, such as core_clk")
    parser.add_argument("delay", type=float, help="the driving cell's delay, in the library's time unit")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    # Within each timing group of the clock, the values of its delay and constraint tables
    # are shifted; transition tables are left as they are.
    changed = 0
    group = None
    table = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("timing()"):
            group = {"related": None, "type": None}
        elif group is not None and stripped.startswith("related_pin"):
            group["related"] = stripped.split('"')[1]
        elif group is not None and stripped.startswith("timing_type"):
            group["type"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and re.match(r"^(cell_rise|cell_fall|rise_constraint|fall_constraint)\b", stripped):
            table = stripped
        elif group is not None and re.match(r"^(rise_transition|fall_transition)\b", stripped):
            table = None
        if table and ("values" in line or stripped.startswith('"')):
            sign = SIGNS.get(group["type"])
            if group["related"] == arguments.clock and sign:
                lines[number] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                       lambda match: "%.2f" % (float(match.group(0)) + sign * arguments.delay),
                                       line.replace("values", "VALUES")).replace("VALUES", "values")
                changed += 1
            if stripped.endswith(");"):
                table = None
    if changed == 0:
        sys.exit("no arc of %s found in %s" % (arguments.clock, arguments.source))

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print("%d table lines of %s moved by %g" % (changed, arguments.clock, arguments.delay))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop-port", help="port whose input and output delays are left out")
    parser.add_argument("--stale-cell", help="cell of an older netlist that a false path is added from")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    kept = []
    dropped = 0
    for line in lines:
        if arguments.drop_port and re.match(r"^set_(input|output)_delay\b", line) and \
                line.rstrip().endswith("[get_ports {%s}]" % arguments.drop_port):
            dropped += 1
            continue
        kept.append(line)
    if arguments.drop_port and dropped == 0:
        sys.exit("%s sets no delay on port %s" % (arguments.source, arguments.drop_port))
    if arguments.stale_cell:
        kept.append("set_false_path -from [get_cells {%s}]" % arguments.stale_cell)

    with open(arguments.target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print("%d port delays left out, %s" % (dropped, "a false path from %s added" % arguments.stale_cell
                                             if arguments.stale_cell else "nothing added"))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Bad input: the bridge acknowledges a template or header access at the end of READ, as revision 1.4 did."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bridge", help="config_bridge.sv of a source copy, changed in place")
    arguments = parser.parse_args()

    with open(arguments.bridge) as handle:
        text = handle.read()
    commit = "            step <= COMMIT;\n"
    if text.count(commit) != 1:
        sys.exit("acknowledge_at_read: no single step to COMMIT in %s" % arguments.bridge)
    text = text.replace(commit, "            step <= DONE;\n            core_acknowledge <= 1'b1;\n")
    with open(arguments.bridge, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

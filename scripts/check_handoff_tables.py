#!/usr/bin/env python3

import argparse
import difflib
import os
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print("FAIL  tables: cannot run, %s can't be read (%s)" % (path, error.strerror))
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="a table just built and its committed copy, for each table")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        print("FAIL  tables: cannot run, give a built and a committed table for each table")
        sys.exit(2)

    # The tables are compared as the sign-off compares committed views with rebuilt
    # ones: word for word, whatever the spacing.
    differing = []
    for index in range(0, len(arguments.pairs), 2):
        built, committed = arguments.pairs[index:index + 2]
        built_text = read(built)
        committed_text = read(committed)
        name = os.path.basename(committed)
        if built_text.split() == committed_text.split():
            print("ok    %s equals %s" % (committed, built))
            continue
        changed = [line for line in difflib.unified_diff(
            committed_text.splitlines(), built_text.splitlines(), committed, built, lineterm="", n=0)
            if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        print("FAIL  %s differs from %s in %d lines, such as:" % (committed, built, len(changed)))
        for line in changed[:6]:
            print("      %s" % line)
        differing.append(name)

    if differing:
        print("FAIL  tables: %s differ from the tables built from the layout; make handoff-docs copies them" % (
            ", ".join(differing)))
        sys.exit(1)
    print("PASS  tables: %d committed tables equal the ones built from the layout" % (len(arguments.pairs) // 2))


if __name__ == "__main__":
    main()

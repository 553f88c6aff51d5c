#!/usr/bin/env python3
"""Compare the mean core-clock arrival at the east-edge registers of a layout with release 1.0's table."""

import argparse
import sys

CORNERS = ["slow", "typical", "fast"]
COLUMNS = ("Corner", "East registers", "East mean (ps)")


def east_means(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  east arrival: {path} can't be read ({error.strerror})")
    rules = [index for index, line in enumerate(lines) if line.startswith("=") and set(line) <= {"=", " "}
             and " " in line]
    if len(rules) < 3:
        sys.exit(f"FAIL  east arrival: {path} holds no table")
    rule = lines[rules[0]]
    spans = []
    start = 0
    for field in rule.split(" "):
        spans.append((start, start + len(field)))
        start += len(field) + 1

    def cells(line):
        return [line[a:b].strip() for a, b in spans[:-1]] + [line[spans[-1][0]:].strip()]

    header = cells(lines[rules[0] + 1])
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        sys.exit(f"FAIL  east arrival: {path} lacks the columns {missing}")
    found = {}
    for line in lines[rules[1] + 1:rules[2]]:
        row = dict(zip(header, cells(line)))
        try:
            found[row["Corner"]] = (int(row["East registers"]), float(row["East mean (ps)"]))
        except ValueError:
            sys.exit(f"FAIL  east arrival: {path} has a row that does not parse: {line!r}")
    absent = [corner for corner in CORNERS if corner not in found]
    if absent:
        sys.exit(f"FAIL  east arrival: {path} lacks the corners {absent}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.0's committed clock arrival table")
    parser.add_argument("--layout", required=True, help="the clock arrival table built from the layout under check")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    release = east_means(arguments.release)
    layout = east_means(arguments.layout)
    failures = []
    for corner in CORNERS:
        release_count, release_mean = release[corner]
        count, mean = layout[corner]
        offset = round(mean - release_mean, 1)
        verdict = "ok" if abs(offset) <= arguments.tolerance and count == release_count else "over"
        print(f"{corner:8s} east registers {count} mean {mean:.1f} ps, release 1.0 {release_count} at "
              f"{release_mean:.1f} ps, offset {offset:+.1f} ps: {verdict}")
        if count != release_count:
            failures.append(f"{count} east registers at {corner}, release 1.0 has {release_count}")
        if abs(offset) > arguments.tolerance:
            failures.append(f"{offset:+.1f} ps at {corner}")
    if failures:
        print(f"FAIL  east arrival: {', '.join(failures)}, limit {arguments.tolerance:.1f} ps")
        sys.exit(1)
    print(f"PASS  east arrival: within {arguments.tolerance:.1f} ps of release 1.0 at the slow, typical and fast corners")


if __name__ == "__main__":
    main()

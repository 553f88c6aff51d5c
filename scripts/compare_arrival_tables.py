#!/usr/bin/env python3
"""Compare two clock arrival tables figure by figure, within a tolerance in ps."""

import argparse
import sys


def rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  arrival tables: {path} can't be read ({error.strerror})")
    rules = [index for index, line in enumerate(lines) if line.startswith("=") and set(line) <= {"=", " "} and " " in line]
    if len(rules) < 3:
        sys.exit(f"FAIL  arrival tables: {path} holds no table")
    return [line.split() for line in lines[rules[1] + 1:rules[2]] if line.strip()], lines[rules[0] + 1].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()
    reference, header = rows(args.reference)
    layout, _ = rows(args.layout)
    if len(reference) != len(layout) or not reference:
        sys.exit(f"FAIL  arrival tables: {len(layout)} rows against {len(reference)}")
    worst = 0.0
    faults = []
    for old, new in zip(reference, layout):
        if len(old) != len(new) or old[0] != new[0]:
            faults.append(f"row {new[:1]} against {old[:1]}")
            continue
        for column, (a, b) in enumerate(zip(old[1:], new[1:]), 1):
            try:
                difference = abs(float(a) - float(b))
            except ValueError:
                if a != b:
                    faults.append(f"{old[0]} column {column}: {b} against {a}")
                continue
            worst = max(worst, difference)
            if difference > args.tolerance:
                faults.append(f"{old[0]} column {column}: {b} against {a}")
    for fault in faults:
        print(f"FAIL  arrival tables: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  arrival tables: {len(layout)} corners, largest difference {worst:.1f} ps "
          f"(tolerance {args.tolerance} ps) against {args.reference}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

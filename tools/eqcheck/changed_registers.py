#!/usr/bin/env python3
"""Registers whose next state differs, from the report of a register-paired equivalence run.

The run sweeps every compare point once (search: points) and lists each one that is left,
with its verdict. The list of differences that a full search prints can leave points out:
on the revision 1.1 netlists it named 33 registers, and the sweep 34.
"""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if report.get("exit_code") != 2 or len(reasons) != 1:
        sys.exit(f"changed_registers: the run ended {report.get('verdict')} (exit {report.get('exit_code')}) "
                 "without one list of points left, so no list of changed registers can be read")
    objects = reasons[0].get("objects", [])
    if len(objects) != reasons[0].get("objects_count"):
        sys.exit("changed_registers: the report lists only part of the points left")
    names = set()
    for item in objects:
        verdict, _, point = item.partition(" ")
        if verdict != "differs":
            sys.exit(f"changed_registers: a point is left as '{verdict}', not as a difference: {point}")
        name, _, pin = point.rpartition(":")
        if pin != "data":
            sys.exit(f"changed_registers: {point} is not a register's next state")
        names.add(name)
    if not names:
        sys.exit("changed_registers: no register differs")
    for name in sorted(names):
        print(name)


if __name__ == "__main__":
    main()

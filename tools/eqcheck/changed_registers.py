#!/usr/bin/env python3
"""Registers whose next state differs, from the report of a register-paired equivalence run."""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis", {})
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        sys.exit(f"changed_registers: the run ended {report.get('verdict')} (exit {report.get('exit_code')}), "
                 "so no list of changed registers can be read")
    if comparison.get("differences_truncated"):
        sys.exit("changed_registers: the report lists only part of the differences")
    if diagnosis.get("undecided", 0) != 0:
        sys.exit(f"changed_registers: {diagnosis.get('undecided')} points were left undecided")
    names = set()
    for difference in comparison.get("differences", []):
        golden, candidate = difference["golden"], difference["candidate"]
        if golden != candidate:
            sys.exit(f"changed_registers: {golden} is paired with {candidate}")
        name, _, point = golden.rpartition(":")
        if point != "data":
            sys.exit(f"changed_registers: {golden} is not a register's next state")
        names.add(name)
    if len(names) != comparison.get("differences_found"):
        sys.exit("changed_registers: the count of differences does not match the list")
    for name in sorted(names):
        print(name)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the sources of a clock grade: the revision's patched copy, with the core clock and the bench's period argument set to the grade's period."""

import argparse
import copy
import json
import re
import subprocess
import sys
from pathlib import Path


def differences(old, new, path=""):
    if isinstance(old, dict) and isinstance(new, dict):
        found = []
        for key in sorted(set(old) | set(new)):
            found += differences(old.get(key), new.get(key), f"{path}.{key}" if path else key)
        return found
    if isinstance(old, list) and isinstance(new, list) and len(old) == len(new):
        found = []
        for index, (a, b) in enumerate(zip(old, new)):
            found += differences(a, b, f"{path}[{index}]")
        return found
    return [] if old == new else [path]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append", help="the revision's patches, in order")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the repository root")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", required=True, type=float, help="ns")
    args = parser.parse_args()

    patches = [word for patch in args.patch for word in ("--patch", patch)]
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("eco_sources.py")), *patches,
                             "--out", args.out, "--design", args.design])
    if result.returncode != 0:
        sys.exit("grade_sources: the revision's copy failed")

    # CORE CLOCK AND PERIOD ARGUMENT
    design_path = Path(args.out) / "design.json"
    revision = json.loads(design_path.read_text())
    design = copy.deepcopy(revision)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_sources: {args.design} has no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    if design["clocks"][0]["port"] != args.clock:
        sys.exit(f"grade_sources: {args.clock} is not the first clock, whose period the bench is given")
    # Sign-off gives every run the first clock's period as +period_ns; an entry that names one
    # itself takes the grade's too.
    period_text = f"{args.period:.3f}"
    design["bench"]["plusargs"] = [re.sub(r"\+period_ns=\S+", f"+period_ns={period_text}", entry)
                                   for entry in design["bench"]["plusargs"]]

    changed = differences(revision, design)
    expected = {f"clocks[{design['clocks'].index(clocks[0])}].period_ns",
                f"clocks[{design['clocks'].index(clocks[0])}].target_ns"}
    unexpected = [path for path in changed if path not in expected and not path.startswith("bench.plusargs")]
    if unexpected:
        sys.exit(f"grade_sources: more than the clock changed: {unexpected}")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_sources: {args.clock} at {period_text} ns in {design_path}; changed: {', '.join(changed)}")


if __name__ == "__main__":
    main()

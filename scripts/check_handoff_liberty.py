#!/usr/bin/env python3

import argparse
import fnmatch
import sys

# TOLERANCES
# A figure is a worst slack at one port, in ps. The view is optimistic where its slack is
# larger than the flat one. A view that counts the clock port's driving cell into its arcs
# is 25 ps off, one that takes another corner's clock-to-output tens of ps.
#
# Outputs: each clock-to-output arc is the flat path itself, interpolated only along the
# load, so it must agree closely.
OUTPUT_TOLERANCE = 2.0
# Inputs: the view lumps the wire between a port and its first cell into a pin
# capacitance, which moves the driver's delay and slew by a few ps either way.
INPUT_OPTIMISM = 5.0
# The view also gives each input one setup and one hold value against every register
# that the input reaches, which can only make it pessimistic.
INPUT_PESSIMISM = 20.0

# Ports that the mode's constraints time against a clock edge. The others are asynchronous
# there and bounded by a maximum delay from or to the port, which a view cannot hold, so
# only whether they have arcs is compared.
SYNCHRONOUS = ["pacer_*", "mac_*", "ahb_h*"]


def read_figures(path):
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("FAIL  liberty: cannot run, %s can't be read (%s)" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if len(fields) not in (6, 7) or fields[0] not in ("input", "output"):
                sys.exit("FAIL  liberty: cannot run, line %d of %s is not understood: %s" % (number, path, line.strip()))
            slack = None if fields[5] == "none" else float(fields[5])
            figures[tuple(fields[:5])] = (slack, len(fields) == 7)
    if not figures:
        sys.exit("FAIL  liberty: cannot run, %s holds no figures" % path)
    return figures


def synchronous(port):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in SYNCHRONOUS)


def compare(corner, flat, view):
    faults = []
    compared = 0
    presence_only = 0
    macros = 0
    worst = {"optimistic": (0.0, None), "pessimistic": (0.0, None)}
    for key in sorted(set(flat) | set(view)):
        kind, port = key[0], key[1]
        flat_slack, macro = flat.get(key, (None, False))
        view_slack = view.get(key, (None, False))[0]
        if (flat_slack is None) != (view_slack is None):
            faults.append("%s has %s in the flat timing and %s in the view" % (
                " ".join(key), "a path" if flat_slack is not None else "none",
                "an arc" if view_slack is not None else "none"))
            continue
        if flat_slack is None:
            continue
        if not synchronous(port):
            presence_only += 1
            continue
        compared += 1
        macros += macro
        error = view_slack - flat_slack
        side = "optimistic" if error > 0 else "pessimistic"
        if abs(error) > abs(worst[side][0]):
            worst[side] = (error, key)
        if kind == "output":
            limit = OUTPUT_TOLERANCE
        else:
            limit = INPUT_OPTIMISM if error > 0 else INPUT_PESSIMISM
        if abs(error) > limit:
            faults.append("%s: view %.2f, flat %.2f ps (%s by %.2f, limit %.1f)" % (
                " ".join(key), view_slack, flat_slack, side, abs(error), limit))
    if compared == 0:
        faults.append("no synchronous port was compared")
    lines = ["%-8s %d figures compared, %d asynchronous by arcs alone, %d resting on the macros' typical view"
             % (corner, compared, presence_only, macros)]
    for side in ("optimistic", "pessimistic"):
        error, key = worst[side]
        lines.append("%-8s view most %s by %.2f ps at %s" % (corner, side, abs(error), " ".join(key) if key else "no port"))
    return lines, faults, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sides", nargs="+", help="corner, flat figures and view figures, for each corner")
    arguments = parser.parse_args()
    if len(arguments.sides) % 3:
        sys.exit("FAIL  liberty: cannot run, give a corner, flat figures and view figures for each corner")

    all_faults = []
    corners = []
    for index in range(0, len(arguments.sides), 3):
        corner, flat_path, view_path = arguments.sides[index:index + 3]
        lines, faults, compared = compare(corner, read_figures(flat_path), read_figures(view_path))
        print("\n".join(lines))
        for fault in faults[:10]:
            print("%-8s %s" % (corner, fault))
        if len(faults) > 10:
            print("%-8s and %d more" % (corner, len(faults) - 10))
        all_faults += faults
        corners.append("%s (%d)" % (corner, compared))

    limits = "outputs within %.0f ps, inputs at most %.0f ps optimistic and %.0f ps pessimistic" % (
        OUTPUT_TOLERANCE, INPUT_OPTIMISM, INPUT_PESSIMISM)
    if all_faults:
        print("FAIL  liberty: %d figures of the views disagree with flat timing (%s)" % (len(all_faults), limits))
        sys.exit(1)
    print("PASS  liberty: views agree with flat timing at %s, %s" % (", ".join(corners), limits))


if __name__ == "__main__":
    main()

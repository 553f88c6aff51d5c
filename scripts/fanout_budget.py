#!/usr/bin/env python3
"""Delay of one buffer stage against its fanout at the slow corner, read from the kit's Liberty."""

import argparse
import bisect
import gzip
import os
import re
import sys

DRIVER_LIBRARY = "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
LOAD_PINS = [
    ("asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "NAND2x1_ASAP7_75t_L", "A"),
    ("asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "INVx1_ASAP7_75t_L", "A"),
    ("asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_L", "D"),
]


def fail(message):
    sys.exit(f"fanout budget: FAIL {message}")


def library_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror or error})")


def group(text, kind, name):
    """Text inside the braces of the first group `kind (name) {`."""
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        fail(f"{kind} ({name}) is not closed")
    return text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def table(timing, kind):
    match = re.search(rf"\b{kind}\s*\([^)]*\)\s*\{{", timing)
    if not match:
        return None
    end = timing.index("}", match.end())
    body = timing[match.end():end]
    parts = {}
    for key in ("index_1", "index_2", "values"):
        found = re.search(rf"\b{key}\s*\((.*?)\)\s*;", body, re.S)
        if not found:
            fail(f"{kind} has no {key}")
        parts[key] = numbers(found.group(1))
    rows, columns = parts["index_1"], parts["index_2"]
    values = parts["values"]
    if len(values) != len(rows) * len(columns):
        fail(f"{kind} holds {len(values)} values for a {len(rows)} by {len(columns)} table")
    return rows, columns, [values[i * len(columns):(i + 1) * len(columns)] for i in range(len(rows))]


def between(axis, value):
    """Neighbouring index points and the weight of the upper one, the end pair outside the axis."""
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def look_up(lookup, slew, load):
    rows, columns, values = lookup
    if load > columns[-1]:
        fail(f"a load of {load:.1f} fF lies beyond the table's {columns[-1]:.1f} fF")
    r0, r1, a = between(rows, slew)
    c0, c1, b = between(columns, load)
    low = values[r0][c0] + b * (values[r0][c1] - values[r0][c0])
    high = values[r1][c0] + b * (values[r1][c1] - values[r1][c0])
    return low + a * (high - low)


def pin_capacitance(text, cell, pin):
    body = group(text, "cell", cell)
    if body is None:
        fail(f"no cell {cell}")
    pin_body = group(body, "pin", pin)
    if pin_body is None:
        fail(f"{cell} has no pin {pin}")
    found = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", pin_body, re.M)
    if not found:
        fail(f"{cell}/{pin} has no capacitance")
    return float(found.group(1))


def arc(text, cell):
    body = group(text, "cell", cell)
    if body is None:
        fail(f"no cell {cell}")
    pin_body = group(body, "pin", "Y")
    if pin_body is None:
        fail(f"{cell} has no pin Y")
    timing = group(pin_body, "timing", "")
    if timing is None:
        fail(f"{cell}/Y has no timing arc")
    if not re.search(r'related_pin\s*:\s*"A"', timing):
        fail(f"the first arc of {cell}/Y is not from A")
    tables = {kind: table(timing, kind) for kind in ("cell_rise", "cell_fall")}
    missing = [kind for kind, lookup in tables.items() if lookup is None]
    if missing:
        fail(f"{cell} lacks {', '.join(missing)}")
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lib/NLDM"))
    parser.add_argument("--drivers", nargs="+", default=["BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"])
    parser.add_argument("--fanouts", nargs="+", type=int, default=[16, 32, 64])
    parser.add_argument("--slews", nargs="+", type=float, default=[20.0, 40.0], help="input slew, ps")
    parser.add_argument("--wire-ff-per-um", type=float, default=0.2)
    parser.add_argument("--wire-um-per-pin", type=float, default=2.0)
    parser.add_argument("--period", type=float, default=800.0, help="ps")
    parser.add_argument("--share", type=float, default=0.1, help="of the period that one stage may take")
    parser.add_argument("--pin", choices=["mean", "largest"], default="mean", help="which pin stands for every load")
    arguments = parser.parse_args()

    # LOAD OF ONE PIN
    texts = {}
    pins = []
    for library, cell, pin in LOAD_PINS:
        path = os.path.join(arguments.lib_dir, library)
        if path not in texts:
            texts[path] = library_text(path)
        pins.append((f"{cell}/{pin}", pin_capacitance(texts[path], cell, pin)))
    capacitances = [capacitance for _, capacitance in pins]
    pin_load = sum(capacitances) / len(pins) if arguments.pin == "mean" else max(capacitances)
    wire_load = arguments.wire_ff_per_um * arguments.wire_um_per_pin
    for name, capacitance in pins:
        print(f"pin  {name:24s} {capacitance:6.3f} fF")
    print(f"load per pin: {pin_load:.3f} fF ({arguments.pin} of the pins above) + {wire_load:.3f} fF of wire "
          f"({arguments.wire_um_per_pin:g} um at {arguments.wire_ff_per_um:g} fF/um) = {pin_load + wire_load:.3f} fF")

    # DELAY BY FANOUT
    path = os.path.join(arguments.lib_dir, DRIVER_LIBRARY)
    if path not in texts:
        texts[path] = library_text(path)
    arcs = {driver: arc(texts[path], driver) for driver in arguments.drivers}
    budget = arguments.share * arguments.period
    print()
    header = f"{'fanout':>6s} {'load fF':>8s}"
    for driver in arguments.drivers:
        for slew in arguments.slews:
            header += f" {driver.split('_')[0] + ' @' + format(slew, 'g') + 'ps':>16s}"
    print(header)
    for fanout in arguments.fanouts:
        load = fanout * (pin_load + wire_load)
        line = f"{fanout:6d} {load:8.1f}"
        for driver in arguments.drivers:
            for slew in arguments.slews:
                delay = max(look_up(arcs[driver][kind], slew, load) for kind in ("cell_rise", "cell_fall"))
                line += f" {delay:13.1f} ps" + ("*" if delay > budget else " ")
        print(line)
    print(f"\nworse of cell_rise and cell_fall, slow corner; * over {budget:g} ps "
          f"({arguments.share:g} of the {arguments.period:g} ps period)")


if __name__ == "__main__":
    main()

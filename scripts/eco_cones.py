#!/usr/bin/env python3
"""Fan-in cones of named registers in a flat gate-level netlist, written as Tcl data for the ECO."""

import argparse
import gzip
import re
import sys

# Cells that end a cone: registers, latches, clock gates and macros
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").lower()
                    directions[master][pin.split("[")[0]] = directions[master][pin]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+);", body, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    driver = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            if statement.startswith("assign"):
                sys.exit(f"eco_cones: an assign statement is not handled: {statement[:80]}")
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"eco_cones: unparsed statement: {statement[:120]}")
        master, name = match.group(1), net_name(match.group(2))
        if master not in directions:
            sys.exit(f"eco_cones: no LEF view of {master}")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if not net:
                continue
            if "'b" in net:
                sys.exit(f"eco_cones: constant on {name}/{pin} is not handled")
            bits = [(pin, net)]
            if net.startswith("{"):
                nets = [part for part in net.strip("{} ").split(",")]
                bits = [(f"{pin}[{len(nets) - 1 - index}]", part) for index, part in enumerate(nets)]
            for bit_pin, bit_net in bits:
                direction = directions[master].get(bit_pin)
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {bit_pin}")
                pins[bit_pin] = net_name(bit_net)
                if direction == "output":
                    driver[pins[bit_pin]] = (name, bit_pin)
        cells[name] = (master, pins)
    return inputs, cells, driver


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if re.fullmatch(r"[\w.:/$\[\]-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="file with one register instance per line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    inputs, cells, driver = read_netlist(args.netlist, directions)
    registers = [line.strip() for line in open(args.registers) if line.strip()]
    if not registers:
        sys.exit("eco_cones: no register to copy")

    # CONES
    copied = {}
    sources = {}
    roots = []
    for register in registers:
        if register not in cells:
            sys.exit(f"eco_cones: register {register} is not in the netlist")
        master, pins = cells[register]
        if not SEQUENTIAL.match(master) or "D" not in pins:
            sys.exit(f"eco_cones: {register} ({master}) is no register with a D pin")
        roots.append((register, "D", pins["D"]))
        pending = [pins["D"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                sources[net] = ("port", net, "")
                continue
            if net not in driver:
                sys.exit(f"eco_cones: net {net} has no driver")
            name, pin = driver[net]
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                sources[net] = ("cell", name, pin)
                continue
            copied[name] = (master, pins)
            for other_pin, other_net in pins.items():
                if directions[master][other_pin] == "input":
                    pending.append(other_net)

    # NETS OF THE COPY
    internal = set()
    for name, (master, pins) in copied.items():
        for pin, net in pins.items():
            if directions[master][pin] == "output":
                internal.add(net)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}\n")
        out.write(f"# {len(registers)} registers, {len(copied)} cells, {len(internal)} nets, {len(sources)} sources\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            master, pins = copied[name]
            connections = []
            for pin in sorted(pins):
                net = pins[pin]
                if net in internal:
                    connections.append((pin, "net", args.prefix + net))
                else:
                    connections.append((pin, "source", net))
            out.write("  " + tcl_list((args.prefix + name, master, connections)) + "\n")
        out.write("}\n")
        out.write("set eco_sources {\n")
        for net in sorted(sources):
            out.write("  " + tcl_list((net,) + sources[net]) + "\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for register, pin, net in roots:
            kind = "net" if net in internal else "source"
            out.write("  " + tcl_list((register, pin, kind, args.prefix + net if kind == "net" else net)) + "\n")
        out.write("}\n")
    print(f"eco_cones: {len(registers)} registers, {len(copied)} cells, {len(internal)} nets, {len(sources)} sources")


if __name__ == "__main__":
    main()

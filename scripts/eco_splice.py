#!/usr/bin/env python3
"""Splice the wiring of the nets routed in the ECO's scratch session into the patched DEF."""

import argparse
import sys


def sections(lines):
    """Start and end line of each section (COMPONENTS, NETS, ...) of a DEF."""
    found = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) > 1:
            name = words[0]
            start = index
        elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            found[name] = (start, index)
            name = None
    return found


def entries(lines, start, end):
    """Entries of a section by name, each as its lines."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            result[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"eco_splice: line outside an entry: {line.rstrip()}")
        result[current].append(line)
        if stripped.endswith(";"):
            current = None
    return result, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patched database, ECO nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name in ("NETS",):
        if name not in patched_sections or name not in routed_sections:
            sys.exit(f"eco_splice: no {name} section")

    # VIAS
    # The router may define vias of its own; the patched DEF must have them too.
    routed_vias = {}
    if "VIAS" in routed_sections:
        routed_vias, _ = entries(routed, *routed_sections["VIAS"])
    patched_vias = {}
    if "VIAS" in patched_sections:
        patched_vias, _ = entries(patched, *patched_sections["VIAS"])
    new_vias = [name for name in routed_vias if name not in patched_vias]
    for name in routed_vias:
        if name in patched_vias and routed_vias[name] != patched_vias[name]:
            sys.exit(f"eco_splice: via {name} differs between the two DEFs")
    if new_vias:
        sys.exit(f"eco_splice: the scratch session made vias of its own: {new_vias[:5]}")

    # NETS
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    start, end = patched_sections["NETS"]
    patched_nets, order = entries(patched, start, end)
    defined = {name.replace("\\", "") for name in patched_nets}
    spliced = 0
    for net in wanted:
        key = net
        if key not in routed_nets:
            matches = [name for name in routed_nets if name.replace("\\", "") == net]
            if len(matches) != 1:
                sys.exit(f"eco_splice: net {net} is not among the routed nets")
            key = matches[0]
        if key not in patched_nets:
            sys.exit(f"eco_splice: net {net} is not in the patched DEF")
        if not any("ROUTED" in line for line in routed_nets[key]):
            sys.exit(f"eco_splice: net {net} has no wiring in the scratch session")
        patched_nets[key] = routed_nets[key]
        spliced += 1
    wanted_names = set(wanted)
    extra = [name for name in routed_nets if name.replace("\\", "") not in wanted_names
             and any("ROUTED" in line for line in routed_nets[name])]
    if extra:
        sys.exit(f"eco_splice: the scratch session routed nets that are not the ECO's: {extra[:5]}")
    if len(defined) != len(patched_nets):
        sys.exit("eco_splice: net names of the patched DEF collide")

    body = []
    for name in order:
        body.extend(patched_nets[name])
    out = patched[:start + 1] + body + patched[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_splice: {spliced} nets spliced into {len(order)}")


if __name__ == "__main__":
    main()

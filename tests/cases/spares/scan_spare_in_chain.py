#!/usr/bin/env python3

import os
import re

import spare_case

SPARE = "spare_c18_sdfhx1_0"
NET = "spare_case_scan"


def instance_span(text, name):
    match = re.search(r"\s%s\s*\(" % re.escape(spare_case.verilog_name(name).rstrip()), text)
    if not match:
        spare_case.stop("no instance %s in the netlist" % name)
    return match.start(), text.index(";", match.start())


def main():
    arguments = spare_case.arguments("Stitch a listed spare flop into a scan chain of the netlist")
    table = spare_case.read_table(arguments)
    with open(arguments.netlist) as handle:
        text = handle.read()
    chains = spare_case.Chains(arguments.chains)
    chain, before, after = chains.rising_pair()
    follower = chains.lines[after].split()[4]

    # The follower's scan input moves to the spare's, and the spare's QN feeds the follower.
    start, end = instance_span(text, follower)
    block = text[start:end]
    scan_net = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", block).group(1)
    text = text[:start] + block.replace(".SI(%s)" % scan_net, ".SI(%s)" % NET) + text[end:]
    start, end = instance_span(text, SPARE)
    cell = text[text.rindex("\n", 0, start):start].split()[0]
    block = re.sub(r"\.SI\([^()]*\)", ".QN(%s),\n    .SI(%s)" % (NET, scan_net.replace("\\", "\\\\")),
                   text[start:end])
    text = text[:start] + block + text[end:]
    wire = text.index("\n wire ")
    text = text[:wire] + "\n wire %s;" % NET + text[wire:]
    chains.insert_flop(chain, before, cell, SPARE)

    with open(os.path.join(arguments.folder, "fragment_engine.v"), "w") as handle:
        handle.write(text)
    chains.write(os.path.join(arguments.folder, "chains.txt"))
    with open(os.path.join(arguments.folder, "spare_table.rst"), "w") as handle:
        handle.write("\n".join(table))
    print("%s stitched ahead of %s in %s" % (SPARE, follower, chains.lines[chain]))


if __name__ == "__main__":
    main()

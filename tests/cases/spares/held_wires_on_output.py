#!/usr/bin/env python3

import os

import spare_case

SPARE = "spare_c18_nor2x1_0"                # no held M2 wire over it in the final layout
TRACKS = (81, 189)                          # M2 tracks inside the row, from its bottom edge
LAYER = "M2"


def main():
    arguments = spare_case.arguments("Lay two M2 wires of logic nets across a spare gate and its output pin")
    layout = spare_case.Def(arguments.def_file)
    _, x, y, _ = layout.placement(SPARE)
    prefix = SPARE[:len("spare_cNN_")]
    beside = [layout.placement(name) for name in layout.components if name.startswith(prefix)]
    right = min(place[1] for place in beside if place[2] == y and place[1] > x)

    # Each wire ends half a width inside the cell, so it covers the cell's sites and no others.
    own = {net for net in layout.nets if (SPARE, "Y") in layout.connections(net)}
    routed = []
    for net in layout.nets:
        if net.startswith("spare_") or net in own:
            continue
        if any("+ ROUTED" in layout.lines[index] for index in layout.block(net)):
            routed.append(net)
        if len(routed) == len(TRACKS):
            break
    for net, track in zip(routed, TRACKS):
        layout.add_wire(net, LAYER, x + 27, y + track, right - 27)
    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%s wires of %s across %s from x %d to %d" % (LAYER, ", ".join(routed), SPARE, x, right))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import os

import spare_case

SPARE = "spare_c18_sdfhx1_0"
NET = "spare_case_chain"


def main():
    arguments = spare_case.arguments("Stitch a spare flop into a scan chain, in the DEF and the chain description")
    layout = spare_case.Def(arguments.def_file)
    chains = spare_case.Chains(arguments.chains)
    chain, before, after = chains.rising_pair()
    follower = spare_case.def_name(chains.lines[after].split()[4])

    # The spare goes between the pair: it takes the follower's scan input, and its QN feeds the follower.
    scan_net = layout.net_of(follower, "SI")
    layout.disconnect(layout.net_of(SPARE, "SI"), SPARE, "SI")
    layout.connect(scan_net, SPARE, "SI")
    layout.disconnect(scan_net, follower, "SI")
    layout.add_net(NET, [(SPARE, "QN"), (follower, "SI")])
    chains.insert_flop(chain, before, layout.placement(SPARE)[0], SPARE)

    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    chains.write(os.path.join(arguments.folder, "chains.txt"))
    print("%s stitched ahead of %s in %s" % (SPARE, follower, chains.lines[chain]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import os

import spare_case

SPARE = "spare_c00_sdfhx1_0"                # beside the AHB slave, so on ahb_clk
DONOR = "spare_c18_sdfhx1_0"                # on core_clk


def main():
    arguments = spare_case.arguments("Move an ahb_clk spare flop's clock pin to a core_clk leaf net")
    layout = spare_case.Def(arguments.def_file)
    own = layout.net_of(SPARE, "CLK")
    other = layout.net_of(DONOR, "CLK")
    layout.disconnect(own, SPARE, "CLK")
    layout.connect(other, SPARE, "CLK")
    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%s CLK moved from %s to %s" % (SPARE, own, other))


if __name__ == "__main__":
    main()

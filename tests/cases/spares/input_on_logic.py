#!/usr/bin/env python3

import os

import spare_case

SPARE = "spare_c18_nand2x1_0"


def main():
    arguments = spare_case.arguments("Move one spare input from its tie net to a logic net")
    layout = spare_case.Def(arguments.def_file)
    tie = layout.net_of(SPARE, "A")
    logic = next(net for net in layout.nets if not net.startswith("spare_") and any(
        pin == "Y" and not instance.startswith("spare_") for instance, pin in layout.connections(net)))
    layout.disconnect(tie, SPARE, "A")
    layout.connect(logic, SPARE, "A")
    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%s A moved from %s to %s" % (SPARE, tie, logic))


if __name__ == "__main__":
    main()

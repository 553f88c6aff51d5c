#!/usr/bin/env python3

import os

import spare_case

SPARE = "spare_c18_invx1_0"
NET = "spare_case_output"


def main():
    arguments = spare_case.arguments("Give a spare gate's output a load taken from a logic net")
    layout = spare_case.Def(arguments.def_file)
    for net in layout.nets:
        if net.startswith("spare_"):
            continue
        connections = layout.connections(net)
        loads = [(instance, pin) for instance, pin in connections if pin == "A" and not instance.startswith("spare_")]
        if loads and any(pin == "Y" for _, pin in connections):
            break
    else:
        spare_case.stop("no logic net with a load on pin A")
    layout.disconnect(net, *loads[0])
    layout.add_net(NET, [(SPARE, "Y"), loads[0]])
    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%s Y drives %s %s, taken from %s" % (SPARE, loads[0][0], loads[0][1], net))


if __name__ == "__main__":
    main()

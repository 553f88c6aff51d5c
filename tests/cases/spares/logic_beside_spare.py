#!/usr/bin/env python3

import os

import spare_case

SPARE = "spare_c18_nand2x1_0"


def main():
    arguments = spare_case.arguments("Put a logic cell on the free site east of a spare")
    layout = spare_case.Def(arguments.def_file)
    _, x, y, orient = layout.placement(SPARE)
    prefix = SPARE[:len("spare_cNN_")]
    beside = [layout.placement(name) for name in layout.components if name.startswith(prefix)]
    right = min(place[1] for place in beside if place[2] == y and place[1] > x)
    logic = next(name for name in layout.components
                 if not name.startswith("spare_") and layout.placement(name)[0].startswith("INVx1_"))
    _, logic_x, logic_y, _ = layout.placement(logic)
    layout.move(logic, right - logic_x, y - logic_y)
    index = layout.components[logic]
    layout.lines[index] = layout.lines[index].rstrip(" ;").rsplit(" ", 1)[0] + " %s ;" % orient
    layout.write(os.path.join(arguments.folder, "fragment_engine.def"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%s placed at (%d, %d) %s, east of %s" % (logic, right, y, orient, SPARE))


if __name__ == "__main__":
    main()

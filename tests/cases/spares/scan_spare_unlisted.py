#!/usr/bin/env python3

import os
import re
import shutil

import spare_case

SPARE = "spare_c18_sdfhx1_0"


def main():
    arguments = spare_case.arguments("Leave one spare flop out of the spare table")
    lines = spare_case.read_table(arguments)
    kept = [line for line in lines if not re.search(r"(^|[\s`])%s([\s`]|$)" % SPARE, line)]
    if len(kept) != len(lines) - 1:
        spare_case.stop("the spare table lists %s %d times" % (SPARE, len(lines) - len(kept)))
    with open(os.path.join(arguments.folder, "spare_table.rst"), "w") as handle:
        handle.write("\n".join(kept))
    shutil.copyfile(arguments.netlist, os.path.join(arguments.folder, "fragment_engine.v"))
    spare_case.copy_chains(arguments.chains, arguments.folder)
    print("%s left out of the spare table" % SPARE)


if __name__ == "__main__":
    main()

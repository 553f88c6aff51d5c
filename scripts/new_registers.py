#!/usr/bin/env python3
"""Give a reference netlist a placeholder for each register that only the revised netlist has.

A register-paired comparison needs a partner for every register, so each new register of
the revision gets one of the same name, cell and clock in a copy of the reference, whose
D input is held low and whose output is read by nothing. The comparison then lists each
new register among those whose next state differs.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def registers(text):
    found = {}
    for cell, name, body in INSTANCE.findall(text):
        clock = re.search(r"\.CLK\(\s*([^()\s]+)\s*\)", body)
        found[name.strip()] = (cell, clock.group(1) if clock else None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--out", required=True, help="the reference with the placeholders")
    args = parser.parse_args()

    reference = open(args.reference).read()
    old = registers(reference)
    new = registers(open(args.revised).read())
    if not old or not new:
        sys.exit("new_registers: a netlist holds no register")
    added = sorted(name for name in new if name not in old)
    removed = sorted(name for name in old if name not in new)
    if removed:
        sys.exit(f"new_registers: the revision lacks {len(removed)} registers of the reference: {removed[:5]}")
    lines = []
    for index, name in enumerate(added):
        cell, clock = new[name]
        if clock is None or not re.fullmatch(r"[A-Za-z_]\w*", clock) or not re.search(r"\binput\s+" + clock + r"\s*;", reference):
            sys.exit(f"new_registers: {name} is clocked by {clock}, which is not an input of the reference")
        lines.append(f"  wire new_register_output_{index};\n")
        lines.append(f"  {cell} {name} (\n    .QN(new_register_output_{index}),\n    .CLK({clock}),\n    .D(1'b0)\n  );\n")
    end = reference.rfind("endmodule")
    if end < 0:
        sys.exit("new_registers: no endmodule in the reference")
    open(args.out, "w").write(reference[:end] + "".join(lines) + reference[end:])
    for name in added:
        print(name.lstrip("\\"))


if __name__ == "__main__":
    main()

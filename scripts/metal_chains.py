#!/usr/bin/env python3
"""Write the chain description of revision 1.4: release 1.3's chains with the fix's flops stitched in."""

import argparse
import sys

FIRST_STAGES = {"rev14_done_first_n", "rev14_pass_first"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="release 1.3's chain description")
    parser.add_argument("--stitches", required=True, help="stitches.txt of the spare mapping")
    parser.add_argument("--used", required=True, help="spares_used.txt of the spare mapping")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    roles = {}
    for line in open(args.used):
        fields = line.rstrip("\n").split("\t")
        roles[fields[0]] = (fields[1], fields[4], fields[5])
    after = {}
    for line in open(args.stitches):
        fields = line.rstrip("\n").split("\t")
        members, driver = fields[0].split(), fields[1]
        after[driver] = members

    lines = open(args.chains).read().split("\n")
    out = []
    chain_index = None
    added = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["chain"]:
            chain_index = len(out)
            out.append(line)
            continue
        out.append(line)
        if words[:1] == ["flop"] and words[4] in after:
            for member in after.pop(words[4]):
                master, output, role = roles[member]
                clock = "core_clk" if "core_clk" in role else "ahb_clk"
                marker = "synchronizer" if output in FIRST_STAGES else "-"
                out.append(f"flop {clock} rise {master}_ASAP7_75t_L {member} {marker}")
                added[chain_index] = added.get(chain_index, 0) + 1
    if after:
        sys.exit(f"metal_chains: no flop {sorted(after)} in {args.chains}")
    for index, count in added.items():
        words = out[index].split()
        position = words.index("flops") + 1
        words[position] = str(int(words[position]) + count)
        out[index] = " ".join(words)
    out[0] = "# written by scripts/metal_chains.py from release 1.3's description and the spare mapping"
    open(args.out, "w").write("\n".join(out))
    print(f"metal_chains: {sum(added.values())} flops stitched into {len(added)} chains, written to {args.out}")


if __name__ == "__main__":
    main()

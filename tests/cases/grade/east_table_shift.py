#!/usr/bin/env python3
"""Bad input: a clock arrival table with every east-edge mean moved by a number of ps."""

import re
import sys

source, delta, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
lines = open(source).read().splitlines()
rule_rows = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
header = lines[rule_rows[0] + 1]
start = header.index("East mean (ps)")
end = start + len(lines[rule_rows[0]][start:].split(" ")[0])
for index in range(rule_rows[1] + 1, rule_rows[2]):
    line = lines[index]
    moved = f"{float(line[start:end]) + delta:.1f}".ljust(end - start)
    lines[index] = line[:start] + moved + line[end:]
open(target, "w").write("\n".join(lines) + "\n")
print(f"east means of {source} moved by {delta:+.1f} ps into {target}")

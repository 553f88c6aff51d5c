#!/usr/bin/env python3
"""Write the cells that the ECO removed into the except list of the ECO's frozen table."""

import re
import sys

BEGIN = "# BEGIN REMOVED CELLS (make eco-frozen-except writes this list from the patch stage's cells_removed.txt)"
END = "# END REMOVED CELLS"


def main():
    config_path, removed_path = sys.argv[1], sys.argv[2]
    names = sorted(line.split()[0] for line in open(removed_path) if line.strip())
    if not names:
        sys.exit("eco_frozen_except: the ECO removed no cell")
    config = open(config_path).read()
    if config.count(BEGIN) != 1 or config.count(END) != 1:
        sys.exit(f"eco_frozen_except: {config_path} has no single block of removed cells")
    rows = ["except = ["]
    for start in range(0, len(names), 8):
        rows.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
    rows.append("]")
    block = BEGIN + "\n" + "\n".join(rows) + "\n" + END
    config = re.sub(re.escape(BEGIN) + ".*?" + re.escape(END), lambda match: block, config, flags=re.S)
    open(config_path, "w").write(config)
    print(f"eco_frozen_except: {len(names)} removed cells listed in {config_path}")


if __name__ == "__main__":
    main()

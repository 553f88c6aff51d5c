#!/usr/bin/env python3
"""Bad input of the spare mapping: release 1.3's final DEF with an M6 wire and a V5 via
added to the net of the BIST done register's output, which the fix taps."""

import argparse
import re
import sys

REGISTER = r"u_mbist_controller\.done\$_SDFF_PP0_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_path).read()
    start = text.index("\nNETS ")
    pattern = re.compile(r"^    - (\S+) ((?:(?!;\n).)*?\( " + REGISTER + r" QN \).*?)\+ ROUTED (M\d) \( (\d+) (\d+) \)",
                         re.M | re.S)
    match = pattern.search(text, start)
    if match is None:
        sys.exit("tap_above_m5: no routed net on the done register's QN")
    x, y = int(match.group(4)), int(match.group(5))
    extra = f"+ ROUTED M6 ( {x} {y} ) ( {x} {y + 2000} )\n      NEW M5 ( {x} {y} ) VIA56\n      NEW {match.group(3)} "
    out = text[:match.start(3) - len("+ ROUTED ")] + extra + text[match.start(3) + len(match.group(3)) + 1:]
    open(args.out, "w").write(out)
    print(f"tap_above_m5: net {match.group(1)} gets an M6 wire and a V5 via at ({x}, {y})")


if __name__ == "__main__":
    main()

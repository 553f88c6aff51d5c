#!/bin/sh
# Bad input: the derivative's constraints with the 1.25 GHz grade's core period of 800 ps,
# set by a clock defined again at the end of the file in the modes func and bist.
set -e
cp "$1" "$2"
cat >> "$2" <<'END'
if {$timing_mode ne "shift"} {
  create_clock -name core_clk -period 800 [get_ports core_clk]
}
END
echo "period_800: $2 written from $1 with a core period of 800 ps"

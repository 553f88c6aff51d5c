#!/bin/sh
# Bad input: the grade's constraints with the release's core period of 888 ps.
set -e
sed 's/^set core_period 800$/set core_period 888/' "$1" > "$2"
grep -q '^set core_period 888$' "$2" || { echo "period_888: no core period line in $1"; exit 1; }
echo "period_888: $2 written from $1 with a core period of 888 ps"

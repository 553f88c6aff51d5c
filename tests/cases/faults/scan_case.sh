#!/usr/bin/env bash
set -euo pipefail

name=$1
scan_dir=${2:-build/fragment_engine/scan}

python3 tests/scan/scan_cases.py "$scan_dir/chains.txt" "$scan_dir/fragment_engine.v" "$scan_dir/cases" > /dev/null
test -d "$scan_dir/cases/$name" || { echo "scan_case: no case $name"; exit 1; }
cp "$scan_dir/cases/$name/fragment_engine.v" "$scan_dir/cases/$name/chains.txt" "$scan_dir/"
echo "scan case $name planted in $scan_dir"

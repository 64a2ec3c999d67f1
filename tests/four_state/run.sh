#!/bin/bash
# Four-state reset check
# Usage: tests/four_state/run.sh [RTL_FOLDER]   (default rtl)
set -euo pipefail

rtl=${1:-rtl}
out=build/four_state
mkdir -p "$out"

# Compile the RTL with the kit-cell and memory models
echo "four-state: compiling $rtl with Icarus"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/wfbp_top.json'))['files']))")
sources=""
for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
done
iverilog -g2012 -o "$out/sim" -s four_state_tb tests/models/asap7_icg.v tests/models/fakeram_256x64.v $sources tests/four_state/four_state_tb.v

# Run and judge by the closing line
echo "four-state: simulating"
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^FOUR-STATE PASS" "$out/sim.log"

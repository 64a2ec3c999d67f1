#!/bin/bash
# Status crossing order check
# Usage: tests/crossing_order/run.sh [RTL_FOLDER [OUT_FOLDER]]   (default rtl, build/crossing_order)
# The sign-off bench can't replace a module, so this check, which swaps in a synchronizer model with
# path delays, stands outside it.
set -euo pipefail

rtl=${1:-rtl}
out=${2:-build/crossing_order}
here=tests/crossing_order
mkdir -p "$out"

# Take every design file but the synchronizer, which the model replaces
echo "crossing order: compiling wfbp_regs from $rtl with the path-delay synchronizer model"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/wfbp_top.json'))['files']))")
sources=""
for file in $files; do
    name=$(basename "$file")
    if [ "$name" = wfbp_sync.v ]; then
        continue
    fi
    if [ ! -f "$rtl/$name" ]; then
        echo "CROSSING-ORDER FAIL: $rtl/$name is missing"
        exit 1
    fi
    sources="$sources $rtl/$name"
done
for file in $here/wfbp_sync.v $here/crossing_order_tb.v tests/models/asap7_icg.v tests/models/fakeram_256x64.v; do
    if [ ! -f "$file" ]; then
        echo "CROSSING-ORDER FAIL: $file is missing"
        exit 1
    fi
done
if ! iverilog -g2012 -o "$out/sim" -s crossing_order_tb $here/wfbp_sync.v tests/models/asap7_icg.v \
        tests/models/fakeram_256x64.v $sources $here/crossing_order_tb.v > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "CROSSING-ORDER FAIL: the compile failed ($out/compile.log)"
    exit 1
fi

# Run and judge by the closing line
echo "crossing order: simulating"
vvp -n "$out/sim" | tee "$out/sim.log"
if ! grep -q "^CROSSING-ORDER PASS" "$out/sim.log"; then
    grep -q "^CROSSING-ORDER FAIL" "$out/sim.log" || echo "CROSSING-ORDER FAIL: the simulation ended without a verdict"
    exit 1
fi

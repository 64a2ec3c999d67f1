#!/bin/bash
# Clock gate check
# Usage: tests/clock_gates/run.sh [RTL_FOLDER [OUT_FOLDER [RUN ...]]]   (default rtl, build/clock_gates, every bench run)
# Runs the top-level testbench inside a monitor that watches every architectural clock gate. The
# sign-off bench may not look inside the design, so this check stands outside it.
set -euo pipefail

rtl=${1:-rtl}
out=${2:-build/clock_gates}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$out"

# Take the runs from the design's bench unless some are named
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('designs/wfbp_top.json'))['bench']['plusargs']))")
fi

# Build the bench and the monitor on the RTL
echo "clock gates: building the bench on $rtl"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/wfbp_top.json'))['files']))")
sources=""
for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --build-jobs 3 --top-module wfbp_clock_gates_tb \
    -Mdir "$out/obj" -o bench tests/models/asap7_icg.v tests/models/fakeram_256x64.v $sources tb/wfbp_tb.sv \
    tests/clock_gates/clock_gates_tb.sv > "$out/build.log" 2>&1 || { echo "GATES FAIL: the build failed ($out/build.log)"; exit 1; }

# Run each bench run and judge it by the bench's verdict and the monitor's
failed=0
for run in "${runs[@]}"; do
    name=${run//+/}
    name=${name// /_}
    log="$out/$name.log"
    "$out/obj/bench" $run +period_ns=1 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && grep -q "^GATES PASS" "$log"; then
        echo "clock gates: $run passes; $(grep '^GATES [0-9]' "$log" | cut -d';' -f1 | cut -c7-)"
    else
        echo "clock gates: $run FAILS: $(grep -m1 -E '^(GATES ERROR|ERROR|BENCH FAIL|GATES FAIL)' "$log" || echo 'no verdict')"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "GATES FAIL: $failed of ${#runs[@]} runs"
    exit 1
fi
echo "GATES PASS: ${#runs[@]} runs"

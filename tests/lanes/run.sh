#!/bin/bash
# Throughput against lane count
# Runs the workload on the RTL with LANES = 1, 2 and 3 and checks that rays per cycle follow the lane
# count. The sign-off bench can't override parameters, so each count gets a copy of the RTL with its
# own default and cases generated for it.
set -euo pipefail

root=$(pwd)
out=build/lanes
mkdir -p "$out"
declare -A figure

for lanes in 1 2 3; do
    work="$out/lanes$lanes"
    rm -rf "$work"
    mkdir -p "$work/rtl" "$work/tests/cases"

    # Copy the RTL with this lane count
    echo "lanes: LANES = $lanes, preparing the RTL and the workload case"
    cp rtl/*.v "$work/rtl/"
    sed -i "s/^    parameter LANES = [0-9]*$/    parameter LANES = $lanes/" "$work/rtl/wfbp_part.v"
    sed -i "s/localparam LANES = [0-9]*;/localparam LANES = $lanes;/" "$work/rtl/wfbp_top.v"
    grep -q "parameter LANES = $lanes" "$work/rtl/wfbp_part.v"
    grep -q "localparam LANES = $lanes;" "$work/rtl/wfbp_top.v"
    WFBP_LANES=$lanes WFBP_CASES="$work/tests/cases" python3 model/make_cases.py workload > "$work/cases.log"

    # Build and run the bench from the copy
    echo "lanes: LANES = $lanes, building the bench"
    files=$(python3 -c "import json; print(' '.join('$work/rtl/' + f.split('/')[-1] for f in json.load(open('designs/wfbp_top.json'))['files']))")
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module wfbp_tb -Mdir "$work/obj" -o bench \
        tests/models/asap7_icg.v tests/models/fakeram_256x64.v $files tb/wfbp_tb.sv > "$work/build.log" 2>&1
    echo "lanes: LANES = $lanes, running the workload"
    (cd "$work" && obj/bench +test=workload +period_ns=1 > run.log 2>&1) || true
    grep -q "^BENCH PASS" "$work/run.log" || { echo "LANES FAIL: the workload did not pass at LANES = $lanes"; exit 1; }
    figure[$lanes]=$(awk '/^FIGURE rays_per_cycle/ {print $3}' "$work/run.log")
    [ -n "${figure[$lanes]}" ] || { echo "LANES FAIL: no rays_per_cycle at LANES = $lanes"; exit 1; }
    echo "lanes: LANES = $lanes gives ${figure[$lanes]} rays per cycle"
done

# Each lane count keeps at least 90% of one lane's rate per lane
python3 - "${figure[1]}" "${figure[2]}" "${figure[3]}" <<'PYTHON'
import sys
one, two, three = map(float, sys.argv[1:])
ratios = {2: two / one, 3: three / one}
failed = [lanes for lanes, ratio in ratios.items() if ratio < 0.9 * lanes]
print(f"lanes: rays per cycle 1: {one}, 2: {two} ({ratios[2]:.2f} x), 3: {three} ({ratios[3]:.2f} x)")
if failed:
    print(f"LANES FAIL: throughput does not follow the lane count at LANES = {failed}")
    sys.exit(1)
print("LANES PASS: throughput follows the lane count")
PYTHON

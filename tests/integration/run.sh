#!/bin/bash
# Four-block read-back
# Usage: tests/integration/run.sh
# VIEWS_DIR (default build/views) holds the views, INTEGRATION_OUT (default build/integration) takes the logs; SDC
# replaces the wrapper's constraints and GAP_UM the space between blocks (10.8 um).
set -uo pipefail

views=${VIEWS_DIR:-build/views}/wfbp_top
out=${INTEGRATION_OUT:-build/integration}
kit=${KIT:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$out"

fail() {
    echo "INTEGRATION FAIL: $1"
    exit 1
}

# Find the views that an integrator reads
echo "integration: views from $views"
for file in wfbp_top.lef wfbp_top_ss.lib wfbp_top_ff.lib; do
    [ -s "$views/$file" ] || fail "$views/$file is missing or empty"
    echo "integration: $views/$file, $(stat -c %s "$views/$file") bytes"
done

# Time the four blocks at SS and FF
echo "integration: timing wfbp_quad with sta"
VIEWS=$views sta -no_splash -exit tests/integration/timing.tcl > "$out/timing.log" 2>&1
status=$?
grep -E "^(integration|TIMING)" "$out/timing.log"
grep -E "^Error|^\[ERROR" "$out/timing.log" && fail "sta reported an error (see $out/timing.log)"
[ $status -eq 0 ] && grep -q "^TIMING PASS" "$out/timing.log" || fail "timing (see $out/timing.log)"

# Place the four blocks
echo "integration: placing wfbp_quad with openroad"
VIEWS=$views KIT=$kit openroad -no_init -no_splash -threads 2 -exit tests/integration/place.tcl > "$out/place.log" 2>&1
status=$?
grep -E "^(integration|PLACEMENT)" "$out/place.log"
grep -E "^Error|^\[ERROR" "$out/place.log" && fail "openroad reported an error (see $out/place.log)"
[ $status -eq 0 ] && grep -q "^PLACEMENT PASS" "$out/place.log" || fail "placement (see $out/place.log)"

echo "INTEGRATION PASS: four wfbp_top blocks read back from $views, timed and placed"

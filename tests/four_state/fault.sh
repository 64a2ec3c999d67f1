#!/bin/bash
# Four-state check on a planted fault
# The copy drops the reset of proj_ready_q, whose hold term then carries an unknown into proj_ready's port register,
# so the check must fail on it.
set -uo pipefail

copy=build/four_state_fault
rm -rf "$copy"
cp -r rtl "$copy"

# Plant the fault
echo "four-state fault: dropping the reset of proj_ready_q in a copy of the RTL"
sed -i '/if (port_reset) begin/,/end else/{/proj_ready_q *<= 1.b0;/d}' "$copy/wfbp_distributor.v"
if cmp -s rtl/wfbp_distributor.v "$copy/wfbp_distributor.v"; then
    echo "FOUR-STATE FAULT FAIL: the fault could not be planted"
    exit 1
fi

# Expect the check to fail
if tests/four_state/run.sh "$copy" > "$copy/run.log" 2>&1; then
    echo "FOUR-STATE FAULT FAIL: the check passed on the planted fault"
    exit 1
fi
grep "FOUR-STATE FAIL" "$copy/run.log"
echo "FOUR-STATE FAULT PASS: the check caught the planted fault"

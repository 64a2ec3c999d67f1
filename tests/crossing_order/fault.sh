#!/bin/bash
# Crossing order check on a planted fault
# The copy lets BUSY fall in the cycle after HELD rises, so the check must fail on it.
set -uo pipefail

copy=build/crossing_order_fault
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"

# Plant the fault
echo "crossing order fault: BUSY no longer held two cycles after the pass ends, in a copy of the RTL"
sed -i 's/ | (|busy_tail);/;/' "$copy/rtl/wfbp_regs_core.v"
if cmp -s rtl/wfbp_regs_core.v "$copy/rtl/wfbp_regs_core.v"; then
    echo "CROSSING-ORDER FAULT FAIL: the fault could not be planted"
    exit 1
fi

# Expect the check to fail
if tests/crossing_order/run.sh "$copy/rtl" "$copy/out" > "$copy/run.log" 2>&1; then
    echo "CROSSING-ORDER FAULT FAIL: the check passed on the planted fault"
    exit 1
fi
grep "^CROSSING-ORDER FAIL" "$copy/run.log"
echo "CROSSING-ORDER FAULT PASS: the check caught the planted fault"

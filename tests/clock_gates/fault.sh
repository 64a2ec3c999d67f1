#!/bin/bash
# Clock gate check on planted faults
# One copy holds the lane gates open after the first beat, one the normalizer gates always; the check
# must fail on both.
set -uo pipefail

planted=0
for fault in beat_hold normalizer; do
    copy=build/clock_gates_fault_$fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"

    # Plant the fault
    case $fault in
        beat_hold)
            echo "clock gates fault: the beat-hold counter never counts down, in a copy of the RTL"
            sed -i "s/end else if (beat_hold != 2'd0) begin/end else if (1'b0) begin/" "$copy/rtl/wfbp_part.v"
            ;;
        normalizer)
            echo "clock gates fault: the normalizer's gate enable tied high, in a copy of the RTL"
            sed -i "s/wire norm_enable = rst |/wire norm_enable = 1'b1 |/" "$copy/rtl/wfbp_part.v"
            ;;
    esac
    if cmp -s rtl/wfbp_part.v "$copy/rtl/wfbp_part.v"; then
        echo "GATES FAULT FAIL: the fault $fault could not be planted"
        exit 1
    fi

    # Expect the check to fail on one run
    if tests/clock_gates/run.sh "$copy/rtl" "$copy/out" +test=flush > "$copy/run.log" 2>&1; then
        echo "GATES FAULT FAIL: the check passed with the fault $fault"
        exit 1
    fi
    grep -m1 "GATES ERROR" "$copy/out/test=flush.log"
    planted=$((planted + 1))
done
echo "GATES FAULT PASS: the check caught $planted planted faults"

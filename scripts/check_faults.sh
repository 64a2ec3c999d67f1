#!/bin/bash
# Checks on bad inputs

# Each check runs on a damaged copy of its input under build/checks/faults and must end with CHECK FAIL. A check
# whose real input does not exist yet can't be damaged, and is reported as not run.
set -uo pipefail

stage=${CHECK_STAGE:-6_final}
levels=${CHECK_LEVELS:-wfbp_part wfbp_top}
openroad=${OPENROAD:-openroad -no_init -no_splash -threads 2 -exit}
python=${PYTHON:-python3}
export TECH_DIR=${TECH_DIR:-build/tech}
faults=build/checks/faults
rm -rf "$faults"
mkdir -p "$faults"
caught=0
missed=0
not_run=0

# Run one check and expect it to fail for the planted reason
expect_fail() {
    local name=$1
    local reason=$2
    shift 2
    local log=$faults/$name.log
    echo "faults: running $name on its bad input"
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -m1 "^CHECK " "$log")
    if [ $status -ne 0 ] && [[ $verdict == "CHECK FAIL"* ]] && [[ $verdict == *"$reason"* ]]; then
        echo "faults: $name caught it: $verdict"
        caught=$((caught + 1))
    else
        echo "faults: $name MISSED it (exit $status): ${verdict:-no verdict}"
        missed=$((missed + 1))
    fi
}

# Report a check that has no input to damage yet
not_run() {
    echo "faults: $1 not run: $2"
    not_run=$((not_run + 1))
}

# Damage one database with fault_inputs.tcl
damage() {
    FAULT=$1 LEVEL=$2 STAGE=$stage FAULTS=$faults $openroad scripts/fault_inputs.tcl > "$faults/damage_$1_$2.log" 2>&1 \
        || { tail -3 "$faults/damage_$1_$2.log"; return 1; }
}

# SLVT share: every cell swapped to SLVT
if [ -f build/wfbp_part/$stage.odb ] && damage slvt wfbp_part; then
    expect_fail slvt_share over: env STAGE=$stage LEVELS=wfbp_part BUILD=$faults $openroad scripts/slvt_share.tcl
else
    not_run slvt_share "no build/wfbp_part/$stage.odb"
fi

# Outline: the partition stretched to 1:2.2, and a top channel widened
if [ -f build/wfbp_part/$stage.odb ] && damage outline wfbp_part; then
    expect_fail outline_partition 'partition H/W' env STAGE=$stage LEVELS=wfbp_part BUILD=$faults $openroad scripts/outline.tcl
else
    not_run outline_partition "no build/wfbp_part/$stage.odb"
fi
if [ -f build/wfbp_top/$stage.odb ] && damage channel wfbp_top; then
    expect_fail outline_top 'u_part7' env STAGE=$stage LEVELS=wfbp_top BUILD=$faults $openroad scripts/outline.tcl
else
    not_run outline_top "no build/wfbp_top/$stage.odb"
fi

# RC correlation: the M3 capacitance of the estimate raised by 20%
routed=0
clocked=0
case $stage in
    5_route|6_final) routed=1; clocked=1 ;;
    4_cts|5_global_route) clocked=1 ;;
esac
if [ -f build/wfbp_part/$stage.odb ] && [ $routed -eq 1 ]; then
    awk '$1 == "set_layer_rc" && $3 == "M3" { $7 = $7 * 1.2 } { print }' "$TECH_DIR/rc.tcl" > $faults/rc.tcl
    expect_fail rc_correlation 'M3 C' env LEVEL=wfbp_part STAGE=$stage RC_FILE=$faults/rc.tcl $openroad scripts/rc_correlation.tcl
else
    not_run rc_correlation "no routed build/wfbp_part/$stage.odb"
fi

# Global-route correlation: reports 40 ps apart
mkdir -p $faults/grt/wfbp_part/reports $faults/grt/signoff/wfbp_part
printf 'stage 5_global_route\nsetup_wns_ps -10.0\n' > $faults/grt/wfbp_part/reports/5_global_route.txt
printf '{"figures": {"setup_slack_ns": 0.030}}\n' > $faults/grt/signoff/wfbp_part/report.json
expect_fail grt_correlation 'missed: wfbp_part' $python scripts/grt_correlation.py wfbp_part --build $faults/grt --signoff $faults/grt/signoff

# Flat timing and clock tree: every partition resistance 100 times too large
design=wfbp_part
if [[ " $levels " == *" wfbp_top "* ]]; then design=wfbp_top; fi
views=build/checks/views
if [ $clocked -eq 1 ] && [ -f $views/wfbp_part/$stage.spef ] && { [ $design = wfbp_part ] || [ -f $views/wfbp_top/$stage.spef ]; }; then
    mkdir -p $faults/views/wfbp_part $faults/views/wfbp_top
    cp $views/wfbp_part/$stage.v $faults/views/wfbp_part/
    awk '/^\*RES/ { resistance = 1 } /^\*END/ { resistance = 0 } resistance && NF == 4 { $4 = $4 * 100 } { print }' \
        $views/wfbp_part/$stage.spef > $faults/views/wfbp_part/$stage.spef
    if [ $design = wfbp_top ]; then cp $views/wfbp_top/$stage.v $views/wfbp_top/$stage.spef $faults/views/wfbp_top/; fi
    expect_fail flat_timing 'setup -' env STAGE=$stage DESIGN=$design VIEWS=$faults/views CHECKS=$faults $python scripts/flat_timing.py func
    expect_fail clock_tree insertion env STAGE=$stage DESIGN=$design VIEWS=$faults/views MODE=func sta -no_splash -exit scripts/clock_tree.tcl
else
    not_run flat_timing "no views of a stage with a clock tree at $stage (make checks-views)"
    not_run clock_tree "no views of a stage with a clock tree at $stage (make checks-views)"
fi

# Scan shift: two neighbours of chain 0 listed in each other's place
# Length and inversion stay right, so only the flop snapshots can catch it.
if [ -f build/wfbp_part/reports/scan_chains.txt ] && [ -f $views/wfbp_part/$stage.v ]; then
    awk '$1 == "0" && $2 == "100" { held = $3; getline; print "0 100", $3; print "0 101", held; next } { print }' \
        build/wfbp_part/reports/scan_chains.txt > $faults/scan_chains.txt
    expect_fail scan_shift 'chains failing' $python scripts/scan_shift.py wfbp_part --netlist $views/wfbp_part/$stage.v \
        --chains $faults/scan_chains.txt --out $faults/scan_shift
else
    not_run scan_shift "no build/wfbp_part/reports/scan_chains.txt or views at $stage"
fi

# Sum up
echo "faults: $caught caught, $missed missed, $not_run not run"
if [ $missed -ne 0 ] || [ $not_run -ne 0 ]; then
    echo "FAULTS FAIL"
    exit 1
fi
echo "FAULTS PASS"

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

# Run one check and expect it to fail for the planted reason, a pattern that its verdict must match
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
    if [ $status -ne 0 ] && [[ $verdict == "CHECK FAIL"* ]] && [[ $verdict =~ $reason ]]; then
        echo "faults: $name caught it: $verdict"
        caught=$((caught + 1))
        return 0
    fi
    echo "faults: $name MISSED it (exit $status): ${verdict:-no verdict}"
    missed=$((missed + 1))
    return 1
}

# Count a caught fault as missed unless it made setup at least 50 ps worse than the real input's last run
# A real input that already fails would otherwise let any fault pass for caught.
expect_worse() {
    local name=$1
    local damaged real
    damaged=$(awk '$1 == "FLAT" && $4 == "setup" { print $6 }' "$2")
    real=$(awk '$1 == "FLAT" && $4 == "setup" { print $6 }' "$3")
    if [ -z "$damaged" ] || [ -z "$real" ]; then
        echo "faults: $name has no setup figure to compare in $2 or $3"
        missed=$((missed + 1))
    elif awk -v damaged="$damaged" -v real="$real" 'BEGIN { exit !(damaged < real - 50) }'; then
        echo "faults: $name setup $damaged ps on the bad input against $real ps on the real one"
    else
        echo "faults: $name MISSED it: setup $damaged ps on the bad input against $real ps on the real one"
        caught=$((caught - 1))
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
if [[ " $levels " != *" wfbp_top "* ]]; then
    echo "faults: outline_top left out, wfbp_top is not in CHECK_LEVELS"
elif [ -f build/wfbp_top/$stage.odb ] && damage channel wfbp_top; then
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

# Global-route correlation: reports 40 ps apart, then 5 ps apart but from another global route
# Small stand-in databases carry the flow's input stamps, so that only the planted fault differs.
grt=$faults/grt/wfbp_part
mkdir -p $grt/reports $faults/grt/signoff/wfbp_part
echo "global route" > $grt/5_global_route.odb
echo "route" > $grt/5_route.odb
echo "eco" > $grt/5_eco.odb
echo "final" > $grt/6_final.odb
sha256sum $grt/5_global_route.odb > $grt/5_route.inputs
sha256sum $grt/5_route.odb > $grt/5_eco.inputs
sha256sum $grt/5_eco.odb > $grt/6_final.inputs
final=$(sha256sum < $grt/6_final.odb | cut -d' ' -f1)
printf 'stage 5_global_route\nsetup_wns_ps -10.0\n' > $grt/reports/5_global_route.txt
printf '{"figures": {"setup_slack_ns": 0.030}, "inputs": {"6_final.odb": "%s"}}\n' $final > $faults/grt/signoff/wfbp_part/report.json
expect_fail grt_correlation 'missed: wfbp_part' $python scripts/grt_correlation.py wfbp_part --build $faults/grt --signoff $faults/grt/signoff
printf '{"figures": {"setup_slack_ns": -0.005}, "inputs": {"6_final.odb": "%s"}}\n' $final > $faults/grt/signoff/wfbp_part/report.json
echo "global route, run again" > $grt/5_global_route.odb
touch $grt/reports/5_global_route.txt
expect_fail grt_lineage 'another run' $python scripts/grt_correlation.py wfbp_part --build $faults/grt --signoff $faults/grt/signoff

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
    expect_fail flat_timing 'setup -' env STAGE=$stage DESIGN=$design VIEWS=$faults/views CHECKS=$faults $python scripts/flat_timing.py func \
        && expect_worse flat_timing "$faults/flat_timing_func_SS.log" build/checks/flat_timing_func_SS.log
    expect_fail clock_tree insertion env STAGE=$stage DESIGN=$design VIEWS=$faults/views MODE=func sta -no_splash -exit scripts/clock_tree.tcl
else
    not_run flat_timing "no views of a stage with a clock tree at $stage (make checks-views)"
    not_run clock_tree "no views of a stage with a clock tree at $stage (make checks-views)"
fi

# Scan shift: two neighbours of chain 0 listed in each other's place
# Length and inversion stay right, so only the flop snapshots can catch it, and only chain 0 may fail.
if [ -f build/wfbp_part/reports/scan_chains.txt ] && [ -f $views/wfbp_part/$stage.v ]; then
    awk '$1 == "0" && $2 == "100" { held = $3; getline; print "0 100", $3; print "0 101", held; next } { print }' \
        build/wfbp_part/reports/scan_chains.txt > $faults/scan_chains.txt
    expect_fail scan_shift 'chains failing: 0$' $python scripts/scan_shift.py wfbp_part --netlist $views/wfbp_part/$stage.v \
        --chains $faults/scan_chains.txt --out $faults/scan_shift
else
    not_run scan_shift "no build/wfbp_part/reports/scan_chains.txt or views at $stage"
fi

# Scan shift at the top: the partition's chains 0 and 1 given each other's number
# Each copy's two chains then stand against the wrong top scan ports, which only the top's composition can show.
if [[ " $levels " != *" wfbp_top "* ]]; then
    echo "faults: scan_shift_top left out, wfbp_top is not in CHECK_LEVELS"
elif [ -f build/wfbp_top/reports/scan_chains.txt ] && [ -f $views/wfbp_top/$stage.v ]; then
    awk '$1 == "0" { $1 = "1"; print; next } $1 == "1" { $1 = "0" } { print }' \
        build/wfbp_part/reports/scan_chains.txt > $faults/part_chains_swapped.txt
    expect_fail scan_shift_top 'chains failing: 0, 1, 8, 9, 16, 17, 24, 25, 32, 33, 40, 41, 48, 49, 56, 57$' $python scripts/scan_shift.py wfbp_top --netlist $views/wfbp_top/$stage.v \
        --netlist $views/wfbp_part/$stage.v --chains build/wfbp_top/reports/scan_chains.txt \
        --part-chains $faults/part_chains_swapped.txt --out $faults/scan_shift
else
    not_run scan_shift_top "no build/wfbp_top/reports/scan_chains.txt or views at $stage"
fi

# Sum up
echo "faults: $caught caught, $missed missed, $not_run not run"
if [ $missed -ne 0 ] || [ $not_run -ne 0 ]; then
    echo "FAULTS FAIL"
    exit 1
fi
echo "FAULTS PASS"

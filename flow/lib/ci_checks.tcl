# Checks after global placement
source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/supply.tcl

set failures {}
proc fail {item text} {
    lappend ::failures "$item: $text"
    puts "ci: FAIL $item: $text"
}

# Read views and the placed database
read_views
read_db $out/3_global_place.odb

# Read the constraints, counting names that match nothing
# OpenSTA reports an unmatched name as a warning (for example STA-0364 to STA-0368) and goes on; count every one.
set unmatched 0
proc count_warning {args} {}
set log $out/logs/ci_sdc.log
sta::redirect_file_begin $log
read_constraints 1
sta::redirect_file_end
set handle [open $log]
while {[gets $handle line] >= 0} {
    if {[regexp {STA-0[0-9]+} $line]} {
        fail sdc $line
        incr unmatched
    }
}
close $handle
set_flow_options
estimate_parasitics -placement

# Check for unconstrained endpoints and unclocked registers
sta::redirect_file_begin $out/logs/ci_check_setup.log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $out/logs/ci_check_setup.log]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    foreach line [split $setup_text "\n"] { fail check_setup $line }
}
set unconstrained [sta::endpoint_violation_count max]
puts "ci: check_setup done"

# Check the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site_width [expr {round(0.054 * $dbu)}]
# Macros stand on the site grid in x and on the M4 track pitch in y, which puts the SRAM pins on their tracks
# (Specification, Floorplan)
set track_pitch [expr {round(0.048 * $dbu)}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$lx < [$die xMin] || $ly < [$die yMin] || $ux > [$die xMax] || $uy > [$die yMax]} {
        fail macros "$name lies outside the die"
    }
    if {($lx - [$core xMin]) % $site_width != 0 || $ly % $track_pitch != 0} {
        fail macros "$name is off the site grid or the M4 track pitch"
    }
    foreach other $boxes {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            fail macros "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
}
puts "ci: [llength $boxes] macros checked"

# Check the supplies
if {[catch {check_supplies 1} message]} {
    fail supply $message
}

# Report
set handle [open $out/reports/ci.txt w]
puts $handle "ci checks of $level after global placement"
puts $handle "unmatched constraint names: $unmatched"
puts $handle "macros: [llength $boxes]"
foreach failure $::failures { puts $handle "FAIL $failure" }
if {[llength $::failures]} {
    puts $handle "CI FLOW FAIL"
    close $handle
    file rename -force $out/reports/ci.txt $out/reports/ci.failed.txt
    puts "ci: [llength $::failures] failures, see $out/reports/ci.failed.txt"
    exit 1
}
puts $handle "CI FLOW PASS"
close $handle
puts "ci: pass"

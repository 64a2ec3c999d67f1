# Flat timing session of both levels

# Reads the top and partition netlists and parasitics written by write_views.tcl, links the top with the partition
# netlist for every copy, and reads the top's constraints of one mode at SS and FF with clocks propagated.
set mode $::env(MODE)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "wfbp_top"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/checks/views"}]
set part_stage [expr {[info exists ::env(PART_STAGE)] ? $::env(PART_STAGE) : $::env(STAGE)}]
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : $::env(STAGE)}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_$mode.sdc"}]
set part_module [expr {[info exists ::env(PART_MODULE)] ? $::env(PART_MODULE) : "wfbp_part"}]
source $::env(TECH_DIR)/tech.tcl

# Stop with a failing verdict
proc fail {text} {
    puts "CHECK FAIL $::name $::mode $text"
    exit 1
}

# Find every input
# With DESIGN set to wfbp_part, the partition is timed alone, as while the top is not built yet.
set part_netlist $views/wfbp_part/$part_stage.v
set part_spef $views/wfbp_part/$part_stage.spef
set inputs [list $part_netlist $part_spef $sdc]
if {$design eq "wfbp_top"} {
    set top_netlist $views/wfbp_top/$top_stage.v
    set top_spef $views/wfbp_top/$top_stage.spef
    lappend inputs $top_netlist $top_spef
} else {
    set top_netlist $part_netlist
    set top_spef $part_spef
}
foreach path $inputs {
    if {![file exists $path]} { fail "no file $path" }
}

# Mend the clock gate's Liberty in a run-time copy
# The kit's ICG gives its falling output arc a condition that, with the gate held open by scan enable, disables
# the default arc, so no rising clock edge would pass in shift. The copy drops that condition.
set library_copies build/checks/lib
file mkdir $library_copies
proc timer_view {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { return $path }
    set copy $::library_copies/[file tail $path]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

# Read the libraries at both corners
suppress_msg 1212 1140
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $tech(lib,$corner) $tech(macro_lib,$corner)] {
        read_liberty -corner $corner [timer_view $lib]
    }
}

# Link the top with the partition netlist
puts "$name: reading $part_netlist"
read_verilog $part_netlist
set partitions {}
if {$design eq "wfbp_top"} {
    puts "$name: reading $top_netlist"
    read_verilog $top_netlist
    link_design wfbp_top
    set partitions [get_cells -filter "ref_name == $part_module"]
    if {[llength $partitions] == 0} { fail "the top holds no instance of $part_module" }
    puts "$name: [llength $partitions] copies of $part_module"
} else {
    link_design wfbp_part
}

# Read the parasitics of every copy
# ASAP7 has one set of extraction rules, so SS and FF share them. Each read names no corner: OpenSTA then adds it to
# the parasitics that every corner uses, where a read with -corner would replace the ones read before.
puts "$name: reading parasitics"
if {$design eq "wfbp_top"} { read_spef $top_spef }
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $part_spef
}
if {$design ne "wfbp_top"} { read_spef $part_spef }

# Stop on a loaded net without parasitics
# Outputs that drive nothing, such as the tree's load cells, have no wire and are left out.
file mkdir build/checks
set report build/checks/annotation_[pid].txt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
file delete $report
set missing {}
foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} { set pin [get_ports -quiet $driver] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $driver
    }
}
puts "$name: [llength $missing] loaded nets without parasitics"
if {[llength $missing]} { fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]" }

# Read the constraints with the tree built
set ::clock_tree_built 1
puts "$name: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the top's parasitics again, because a load set after them is timed wrongly until then
read_spef $top_spef

# Flat timing session of both levels

# Read the settings
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "wfbp_top"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/checks/views"}]
set part_stage [expr {[info exists ::env(PART_STAGE)] ? $::env(PART_STAGE) : $::env(STAGE)}]
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : $::env(STAGE)}]
set part_module [expr {[info exists ::env(PART_MODULE)] ? $::env(PART_MODULE) : "wfbp_part"}]
source $::env(TECH_DIR)/tech.tcl

# Stop with a failing verdict
proc fail {text} {
    puts "CHECK FAIL $::name $::mode $::corner $text"
    exit 1
}

# Find the mode's constraints in the sign-off configuration, so that both read the same files
# SDC can name them instead, as a list.
proc mode_constraints {configuration mode} {
    if {![file exists $configuration]} { fail "no sign-off configuration $configuration" }
    set handle [open $configuration]
    set text [read $handle]
    close $handle
    foreach table [lrange [split [string map {"\[\[mode\]\]" "\x01"} $text] "\x01"] 1 end] {
        regsub {\n\s*\[.*} $table "" table
        if {![regexp {(?n)^\s*name\s*=\s*"([^"]*)"} $table -> name] || $name ne $mode} continue
        if {![regexp {(?n)^\s*sdc\s*=\s*\[([^\]]*)\]} $table -> files]} { fail "mode $mode in $configuration has no sdc" }
        return [lmap {whole file} [regexp -all -inline {"([^"]*)"} $files] { set file }]
    }
    fail "no mode $mode in $configuration"
}
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
} else {
    set sdc [mode_constraints signoff/$design.toml $mode]
}
if {![llength $sdc]} { fail "no constraints for mode $mode" }

# Find every input
# With DESIGN set to wfbp_part, the partition is timed alone, as while the top is not built yet.
set part_netlist $views/wfbp_part/$part_stage.v
set part_spef $views/wfbp_part/$part_stage.spef
set inputs [concat [list $part_netlist $part_spef] $sdc]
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
    # Write it under a name of this process and move it in place: sessions run side by side
    set copy $::library_copies/[file tail $path]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
}

# Read the libraries of one corner
# A session holds one corner, as sign-off's does. With SS and FF in one session, the FF corner took the SS pin
# capacitances, and its setup slack read 235 ps better than with FF alone.
suppress_msg 1212 1140
if {![info exists tech(lib,$corner)]} { fail "no corner $corner in the technology set-up" }
define_corners $corner
foreach lib [concat $tech(lib,$corner) $tech(macro_lib,$corner)] {
    read_liberty -corner $corner [timer_view $lib]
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
# ASAP7 has one set of extraction rules, so SS and FF share them.
puts "$name: reading parasitics"
if {$design eq "wfbp_top"} { read_spef $top_spef }
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $part_spef
}
if {$design ne "wfbp_top"} { read_spef $part_spef }

# Stop on a loaded net without parasitics
# Outputs that drive nothing, such as the tree's load cells, have no wire and are left out. A driver whose name
# can't be found again counts as missing.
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
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
        # An input port that drives nothing has no net
        set net [get_nets -quiet $driver]
        if {$net eq ""} continue
    } else {
        lappend missing $driver
        continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $driver
    }
}
puts "$name: [llength $missing] loaded nets without parasitics"
if {[llength $missing]} { fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]" }

# Read the constraints with the tree built
set ::clock_tree_built 1
foreach file $sdc {
    puts "$name: reading $file"
    read_sdc $file
}
set_propagated_clock [all_clocks]

# Read the top's parasitics again, because a load set after them is timed wrongly until then
read_spef $top_spef

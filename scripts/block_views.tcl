# Hand-off views of one level
source $::env(FLOW_DIR)/lib/common.tcl
set views $::env(VIEWS)
set logs $::env(VIEW_LOGS)
set corners {SS TT FF}

# Check the finished level and, at the top, the partition's views
set inputs [list $out/6_final.odb $out/6_final.gds $out/6_final.v $out/6_final.spef]
foreach mode {func func_static shift} {
    lappend inputs constraints/${level}_$mode.sdc
}
set block_libs {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach corner $corners {
        set lib $::env(BLOCK_VIEWS)/wfbp_part_[string tolower $corner].lib
        dict set block_libs $corner $lib
        lappend inputs $lib
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        error "views: $file is missing"
    }
}

# Clear the folder's earlier views
file mkdir $views $logs
foreach file [glob -nocomplain -directory $views *] {
    file delete $file
}

# Copy the layout, the netlist and the parasitics
# The kit has one set of extraction rules (rcx_patterns.rules), so there is one SPEF.
puts "views: $level from $out/6_final.odb into $views"
file copy $out/6_final.gds $views/$level.gds
file copy $out/6_final.v $views/$level.v
file copy $out/6_final.spef $views/$level.spef

# Copy the constraints of each mode
foreach mode {func func_static shift} {
    file copy constraints/${level}_$mode.sdc $views/${level}_$mode.sdc
}

# Write the timing views' constraints without a driving cell on the clocks
# write_timing_model counts the clock port's driving cell into every arc (25 ps). The mode files keep it, since
# sign-off holds every port to a driver.
set handle [open constraints/${level}_func.sdc]
set sdc [read $handle]
close $handle
set count [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $sdc {\1[all_inputs -no_clocks]} sdc]
if {$count == 0} {
    error "views: no set_driving_cell on all inputs in constraints/${level}_func.sdc"
}
set handle [open $views/$level.sdc w]
puts -nonewline $handle $sdc
close $handle

# Write the outline, pins and obstructions
read_db $out/6_final.odb
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# Write one timing view a corner, each in a session of its own
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top.
# The model is written before any report: a timing report ahead of it changed the partition's SS view (clock to
# chain_out_valid 63 ps later), so the reports follow it.
foreach corner $corners {
    set name ${level}_[string tolower $corner]
    set libs [concat $tech(lib,$corner) $tech(macro_lib,$corner)]
    if {[dict exists $block_libs $corner]} {
        lappend libs [dict get $block_libs $corner]
    }
    set script $logs/$name.tcl
    set handle [open $script w]
    puts $handle "suppress_message STA 1212"
    puts $handle "foreach lib {$libs} { read_liberty \$lib }"
    puts $handle "read_db $out/6_final.odb"
    puts $handle "set ::clock_tree_built 1"
    puts $handle "read_sdc $views/$level.sdc"
    puts $handle "set_propagated_clock \[all_clocks\]"
    puts $handle "read_spef $views/$level.spef"
    puts $handle "write_timing_model -library_name $name $views/$name.lib"
    puts $handle "report_parasitic_annotation"
    puts $handle "report_worst_slack -max"
    puts $handle "report_worst_slack -min"
    close $handle

    puts "views: writing $name.lib"
    set start [clock seconds]
    exec $::env(OPENROAD) -no_init -no_splash -threads $::env(VIEW_THREADS) -exit $script > $logs/$name.log 2>@ stderr
    if {![file exists $views/$name.lib] || [file size $views/$name.lib] == 0} {
        error "views: $name.lib was not written (see $logs/$name.log)"
    }
    puts "views: $name.lib in [expr {[clock seconds] - $start}] s"

    # Show the session's slack and annotation
    set handle [open $logs/$name.log]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(worst slack|Found)} $line]} {
            puts "views: $name, [string tolower $line 0 0]"
        }
    }
    close $handle
}
puts "views: $level done"

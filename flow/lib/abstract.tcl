# Partition views
source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $out/6_final.odb
set views $out/views
file mkdir $views

# Write the outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# Copy the netlist and the parasitics
file copy -force $out/6_final.v $views/$level.v
file copy -force $out/6_final.spef $views/$level.spef

# Write a constraints copy without a driving cell on the clock
# The timing model would count the clock port's driving cell into every arc (25 ps). The committed SDC keeps it,
# since sign-off holds every port to a driver.
set handle [open $setup(sdc)]
set sdc [read $handle]
close $handle
set count [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $sdc {\1[all_inputs -no_clocks]} sdc]
if {$count == 0} {
    error "views: no set_driving_cell on all inputs in $setup(sdc)"
}
set handle [open $views/$level.sdc w]
puts -nonewline $handle $sdc
close $handle

# Write one timing view a corner, each in a session of its own
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top.
foreach corner {SS TT FF} {
    set name ${level}_[string tolower $corner]
    set script $views/$name.tcl
    set handle [open $script w]
    puts $handle "source $flow_dir/lib/common.tcl"
    puts $handle "foreach lef \[concat \$tech(lef) \$tech(macro_lef)\] { read_lef \$lef }"
    puts $handle "foreach lib \[concat \$tech(lib,$corner) \$tech(macro_lib,$corner)\] { read_liberty \$lib }"
    puts $handle "read_db $out/6_final.odb"
    puts $handle "set ::clock_tree_built 1"
    puts $handle "read_sdc $views/$level.sdc"
    puts $handle "set_propagated_clock \[all_clocks\]"
    puts $handle "read_spef $views/$level.spef"
    puts $handle "write_timing_model -library_name $name $views/$name.lib"
    close $handle
    puts "views: writing $name.lib"
    exec $::env(OPENROAD) -no_init -no_splash -exit $script > $views/$name.log 2>@ stderr
}

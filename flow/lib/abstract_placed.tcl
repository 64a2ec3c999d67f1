# Placed partition abstract
# The top's synthesis and early sign-off need only the partition's outline, pins and an estimated timing view,
# which the placed database gives long before the routed one.
source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $out/3_place.odb
set abstract $out/abstract
file mkdir $abstract

# Write the outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $abstract/$level.lef

# Write one timing view a corner, each in a session of its own
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top.
foreach corner {SS TT FF} {
    set name ${level}_[string tolower $corner]
    set script $abstract/$name.tcl
    set handle [open $script w]
    puts $handle "source $flow_dir/lib/common.tcl"
    puts $handle "foreach lef \[concat \$tech(lef) \$tech(macro_lef)\] { read_lef \$lef }"
    puts $handle "foreach lib \[concat \$tech(lib,$corner) \$tech(macro_lib,$corner)\] { read_liberty \$lib }"
    puts $handle "read_db $out/3_place.odb"
    puts $handle "read_constraints 1"
    puts $handle "set_drive 0 \[all_inputs\]"
    puts $handle "source \$::env(TECH_DIR)/rc.tcl"
    puts $handle "estimate_parasitics -placement"
    puts $handle "write_timing_model -library_name $name $abstract/$name.lib"
    close $handle
    puts "abstract: writing $name.lib"
    exec $::env(OPENROAD) -no_init -no_splash -exit $script > $abstract/$name.log 2>@ stderr
}

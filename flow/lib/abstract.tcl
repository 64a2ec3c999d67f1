# Partition abstract
source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $out/3_place.odb
file mkdir $out/abstract

# Write the outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef

# Write one timing view a corner, each in a session of its own
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top.
# The clock port's driving cell is taken off, since the model would count it into every arc.
foreach corner {SS TT FF} {
    set script $out/abstract/$corner.tcl
    set handle [open $script w]
    puts $handle "source $flow_dir/lib/common.tcl"
    puts $handle "foreach lef \[concat \$tech(lef) \$tech(macro_lef)\] { read_lef \$lef }"
    puts $handle "foreach lib \[concat \$tech(lib,$corner) \$tech(macro_lib,$corner)\] { read_liberty \$lib }"
    puts $handle "read_db $out/3_place.odb"
    puts $handle "read_constraints"
    puts $handle "set_drive 0 \[all_inputs\]"
    puts $handle "source \$::env(TECH_DIR)/rc.tcl"
    puts $handle "estimate_parasitics -placement"
    puts $handle "write_timing_model -library_name ${level}_$corner $out/abstract/${level}_$corner.lib"
    close $handle
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

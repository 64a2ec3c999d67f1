# Finishing stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 5_route.odb
set_flow_options
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the database and views
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v
report_stage 6_final

# Write the KLayout technology with this level's LEF
set handle [open $tech(lyt)]
set lyt [read $handle]
close $handle
set lefs ""
foreach lef [concat $tech(lef) $tech(macro_lef) $setup(block_lef)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub -all {<lef-files>[^<]*</lef-files>} $lyt "" lyt
regsub {</lefdef>} $lyt "$lefs</lefdef>" lyt
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $lyt
close $handle

# Stream the layout with the kit's layer map
# The installed flow's streaming script merges the cell and macro GDS into the DEF's layout.
exec $::env(KLAYOUT) -zz -rd design_name=$level -rd in_def=$out/6_final.def \
    -rd in_files=[join [concat $tech(gds) $setup(block_gds)] " "] -rd seal_file= -rd out_file=$out/6_final.gds \
    -rd tech_file=$out/klayout.lyt -rd layer_map= -rd allow_empty=fakeram.* \
    -r $::env(FLOW_UTIL)/def2stream.py >@ stdout 2>@ stderr

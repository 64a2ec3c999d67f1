# Finishing stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 5_eco.odb
set_flow_options
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the database, the DEF and the netlists before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v

# Extract parasitics with the kit's rules and report the final timing on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $out/6_final.spef

# Time both corners on the extracted parasitics
read_spef -corner SS $out/6_final.spef
read_spef -corner FF $out/6_final.spef
report_stage 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
# The installed flow's streaming script merges the cell GDS into the DEF's layout; the SRAMs have no GDS and stay
# empty cells.
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec $::env(KLAYOUT) -zz -rd design_name=$level -rd in_def=$out/6_final.def \
    -rd in_files=[join [concat $tech(gds) $setup(block_gds)] " "] -rd seal_file= -rd out_file=$out/6_final.gds \
    -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_UTIL)/def2stream.py >@ stdout 2>@ stderr

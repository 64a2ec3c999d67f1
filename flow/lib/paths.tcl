# Worst paths of a stage
source $::env(FLOW_DIR)/lib/common.tcl
set stage $::env(STAGE)
load_stage $stage.odb
set_flow_options
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Write the worst paths of each group and the summary
file mkdir $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $out/reports/${stage}_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/${stage}_endpoints.txt
report_wns
report_tns

# Clock tree stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_place.odb
set_flow_options
estimate_parasitics -placement

# Build the tree
source $flow_dir/$level/clock.tcl
set_propagated_clock [all_clocks]

# Read the constraints again with the tree built, so port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Legalize the tree buffers and repair with the tree margin
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup(cts_margin_ps)
set dont_use_hold {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $tech(hold_buffers) && [string match BUF* [get_name $cell]]} { lappend dont_use_hold $cell }
}

# Repair hold with the hold buffers alone
set_dont_use $dont_use_hold
repair_timing -hold -hold_margin $setup(hold_margin_ps)
unset_dont_use $dont_use_hold
set_dont_use $tech(dont_use)
detailed_placement
check_placement -verbose

report_clock_skew
write_stage 4_cts

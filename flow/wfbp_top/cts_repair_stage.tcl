# wfbp_top clock tree repair stage
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/wfbp_top/modes.tcl

# Both modes, with the tree built, so port budgets count from the mean arrival
set ::clock_tree_built 1
load_modes 4_1_tree.odb {SS FF}
set_flow_options

# Legalize the tree buffers
set_placement_padding -global -left 1 -right 1
join_fences
detailed_placement -max_displacement $setup(legalize_reach)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair with the tree margin
repair_design
repair_timing -setup -setup_margin $setup(cts_margin_ps)

# Repair hold with the hold buffers alone, at both corners
repair_hold
join_fences
detailed_placement -max_displacement $setup(legalize_reach)
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_stage 4_cts

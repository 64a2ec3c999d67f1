# wfbp_top detailed placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_global_place.odb
set_flow_options

# Repair slew, capacitance and fanout, the scan chains included
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left 1 -right 1
join_fences
detailed_placement -max_displacement $setup(legalize_reach)

# Repair setup with the placement margin, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup(place_margin_ps) -skip_last_gasp
join_fences
detailed_placement -max_displacement $setup(legalize_reach)
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place

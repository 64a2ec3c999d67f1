# Detailed placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_global_place.odb
set_flow_options

# Repair slew, capacitance and fanout, the scan chains included
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement

# Repair setup with the placement margin, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup(place_margin_ps) -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place

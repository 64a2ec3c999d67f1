# Global placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_pdn.odb
set_flow_options

# Place with timing and routability
global_placement -density $setup(place_density) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0.3

# Stitch the scan chains by location
source $flow_dir/lib/scan_stitch.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

write_stage 3_global_place

# wfbp_top global placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_pdn.odb
set_flow_options

# Place with timing and routability
global_placement -density $setup(place_density) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0.3

# Stitch the top's own chains by clock domain and location
# The library's stitching numbers chains from scan_in[0], which the top passes to the partitions.
source $flow_dir/$level/scan_stitch.tcl

estimate_parasitics -placement
write_stage 3_global_place

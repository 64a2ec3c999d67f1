# Global placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_pdn.odb
set_flow_options

# Place with timing and routability
global_placement -density $setup(place_density) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0.3

# Stitch the scan chains by location
# Electrical repair follows in the next stage: in this session the resizer keeps state from the timing-driven
# placement that the stitching edits leave stale, and repair_design crashed on it.
set scan_by_clock 0
source $flow_dir/lib/scan_stitch.tcl

estimate_parasitics -placement
write_stage 3_global_place

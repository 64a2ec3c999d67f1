# Clock tree stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_place.odb
set_flow_options
estimate_parasitics -placement

# Build the tree
source $flow_dir/$level/clock.tcl

# Stitch the scan chains again by clock leaf
set scan_by_clock 1
source $flow_dir/lib/scan_stitch.tcl

# Repair follows in the next stage, in a fresh session, since the tree and the chains were edited in odb
write_db $out/4_1_tree.odb

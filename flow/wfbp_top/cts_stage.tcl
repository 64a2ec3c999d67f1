# wfbp_top clock tree stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_place.odb
set_flow_options
estimate_parasitics -placement

# Build the tree
# The top keeps the chains that placement stitched: the library's restitching by clock leaf numbers chains from
# scan_in[0], which belongs to the partitions here.
source $flow_dir/$level/clock.tcl

# Report the tree before repair
report_clock_latency
report_clock_skew

# Repair follows in the next stage, in a fresh session, since the chains and partition pins were edited in odb
write_db $out/4_1_tree.odb

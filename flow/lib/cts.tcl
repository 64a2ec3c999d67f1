# Clock tree stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_place.odb
set_flow_options
estimate_parasitics -placement

# Build the tree
# Repair follows in the next stage, in a fresh session, since the tree script edits the netlist in odb.
source $flow_dir/$level/clock.tcl

write_db $out/4_1_tree.odb

# Power grid stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_floorplan.odb

# Build the grid
source $flow_dir/$level/pdn.tcl
pdngen

# Check every supply pin and net
source $flow_dir/lib/supply.tcl
check_supplies

write_stage 2_pdn

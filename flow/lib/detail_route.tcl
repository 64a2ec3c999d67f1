# Detailed routing stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 5_global_route.odb
set_flow_options

# Route
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/maze.log -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer [lindex $tech(signal_layers,$level) 1]

# Fill rows and join supplies
filler_placement $tech(fill)
source $flow_dir/lib/supply.tcl
check_supplies

write_stage 5_route

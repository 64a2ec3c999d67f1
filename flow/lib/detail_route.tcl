# Detailed routing stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 5_global_route.odb
set_flow_options

# Fill the rows first, so that the router sees the fill cells
# Decap cells placed after routing can break spacing to the wires beside them.
filler_placement $tech(fill)
check_placement -verbose
source $flow_dir/lib/supply.tcl
connect_supplies

# Route on the layers that set_routing_layers gave
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/maze.log -verbose 1

# Check the supplies
check_supplies

write_stage 5_route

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
# The router came down to about 115 markers on M4 by its fifteenth pass and went no lower in five more, so it stops
# after twenty and leaves the rest in the marker report.
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/maze.log -verbose 1 \
    -droute_end_iter 20

# Check the supplies
check_supplies

write_stage 5_route

# Global routing stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 4_cts.odb
set_flow_options
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route with reserved capacity on the crowded lower layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex $tech(signal_layers,$level) 1] 0.15
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# Repair with the global-route margin
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup(grt_margin_ps)
repair_hold
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

write_stage 5_global_route

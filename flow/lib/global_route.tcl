# Global routing stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 4_cts.odb
set_flow_options

# Read the level's own estimation RC over the shared table, where it has one (scripts/calibrate_rc.py)
if {[file exists $flow_dir/$level/rc.tcl]} {
    source $flow_dir/$level/rc.tcl
}
set ::clock_tree_built 1

# Read the constraints with scan_en free for hold
# The earlier stages leave scan_en's paths false. Sign-off times its hold into the scan flops' enables in both
# modes (the trial route: 22 endpoints at -16.8 ps at FF), so only its setup stays out from here on.
read_constraints 1
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Delay the scan enable at its port
# Its hold into every scan flop's enable sat within 20 ps of zero (the trial sign-off: -16.8 ps at FF), and repair
# would give each of those thousands of endpoints a buffer of its own. Two delay cells at the port serve them all;
# its setup is timed at the shift rate.
buffer_input scan_en HB4xp67_ASAP7_75t_L scan_en_delay_1
buffer_input scan_en HB4xp67_ASAP7_75t_L scan_en_delay_0

# Buffer the inputs that meet logic directly
# Repair took out the buffers on three inputs of the trial route (chain_in_valid, res_in_valid, res_out_ready).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] in $clock_ports} continue
    set net [$block findNet [get_name $port]]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    buffer_input [get_name $port] BUFx2_ASAP7_75t_L input_[string map {[ _ ] _} [get_name $port]]
    puts "global_route: buffered input [get_name $port]"
}

# Repair hold on placement estimates, at the flow's margin
# Repair on global-route estimates reroutes each change, and its first pass over 7,950 endpoints had not ended after
# 15 minutes, so this repair reads the placement estimate. A 25 ps margin here gave 7,776 endpoints to repair and
# took the partition from 52.9% to 56.9% utilization (flow commit 2c82e22), nearly all of them scan hops and flops
# that extraction put well above zero; the few endpoints that extraction puts lower are mended on extraction in
# the routed ECO (runs/part_growth.rst).
estimate_parasitics -placement
repair_hold
detailed_placement

# Route with reserved capacity on the crowded lower layers
# M5 and M6 keep only 5%: the ports leave on M6 at the east edge, where 15% left 47 edges over capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-[lindex $tech(signal_layers,$level) 1] 0.05
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# Repair with the global-route margin
# Extraction after the trial route put 7 pins 20 to 36 ps over the 320 ps slew limit, so slew keeps a 15% margin.
estimate_parasitics -global_routing
repair_design -slew_margin 15
repair_timing -setup -setup_margin $setup(grt_margin_ps)

# Repair hold again for the paths that setup repair sped up
# In the first such run setup repair swapped 65 cells to SLVT, and 356 endpoints fell below the margin.
estimate_parasitics -placement
global_route -start_incremental
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global_route: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps on global-route estimates"

write_stage 5_global_route

# wfbp_quad functional mode

# Core and register clocks
# The block's timing views were written with its clock tree propagated, so their arcs count from its clock pins, as
# its port budgets do. The clocks are propagated here too, and reach the pins at 0 ps. With an ideal clock, OpenSTA
# would take the views' clock tree paths out of every arc again.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]
set_clock_groups -asynchronous -group clk_core -group clk_reg

# Drivers and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# Projection stream, shared by the four blocks
set_input_delay -clock clk_core -max 450 [get_ports {proj_valid proj_data* proj_tag*}]
set_input_delay -clock clk_core -min 450 [get_ports {proj_valid proj_data* proj_tag*}]
set_output_delay -clock clk_core -max 450 [get_ports proj_ready*]
set_output_delay -clock clk_core -min 0 [get_ports proj_ready*]

# Voxel streams, one a block
set_input_delay -clock clk_core -max 500 [get_ports vox_tready*]
set_input_delay -clock clk_core -min 500 [get_ports vox_tready*]
set_output_delay -clock clk_core -max 500 [get_ports {vox_tvalid* vox_tlast* vox_tdata* vox_tid* vox_tuser*}]
set_output_delay -clock clk_core -min 0 [get_ports {vox_tvalid* vox_tlast* vox_tdata* vox_tid* vox_tuser*}]

# Register ports
set_input_delay -clock clk_reg -max 4000 [get_ports {reg_req* reg_we reg_addr* reg_wdata*}]
set_input_delay -clock clk_reg -min 0 [get_ports {reg_req* reg_we reg_addr* reg_wdata*}]
set_output_delay -clock clk_reg -max 4000 [get_ports {reg_ack* reg_rdata*}]
set_output_delay -clock clk_reg -min 0 [get_ports {reg_ack* reg_rdata*}]

# Scan ports
# Chain 67 holds each block's register flops on clk_reg, the others run on clk_core.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 67} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay -clock clk_core -max 400 $core_scan_inputs
set_input_delay -clock clk_core -min 0 $core_scan_inputs
set_output_delay -clock clk_core -max 400 $core_scan_outputs
set_output_delay -clock clk_core -min 0 $core_scan_outputs
set_input_delay -clock clk_reg -max 4000 [get_ports {scan_in[67]}]
set_input_delay -clock clk_reg -min 0 [get_ports {scan_in[67]}]
set_output_delay -clock clk_reg -max 4000 [get_ports {scan_out[67]}]
set_output_delay -clock clk_reg -min 0 [get_ports {scan_out[67]}]

# Scan at the shift rate
# scan_en and the chains switch only in test, where both clocks run at 100 MHz (ten core periods), and scan_en is
# held low in functional operation. The timing view has no scan enable condition, so the scan paths of clk_core, the
# hops from one block's scan_out to the next block's scan_in included, are held to the shift period.
set core_hops {}
foreach hop {0 1 2} {
    for {set chain 0} {$chain < 67} {incr chain} {
        lappend core_hops "scan_hop_$hop\[$chain\]"
    }
}
set_multicycle_path -setup 10 -from $core_scan_inputs
set_multicycle_path -hold 9 -from $core_scan_inputs
set_multicycle_path -setup 10 -to $core_scan_outputs
set_multicycle_path -hold 9 -to $core_scan_outputs
set_multicycle_path -setup 10 -through [get_nets $core_hops]
set_multicycle_path -hold 9 -through [get_nets $core_hops]

# Resets
# Both resets are asynchronous and enter each block through its own synchronizers.
set_false_path -from [get_ports {rst_core_n rst_reg_n}]

# Test mode
set_case_analysis 0 [get_ports scan_mode]

# wfbp_top functional mode

source /opt/signoff/sdc.tcl

# Core and register clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it carries 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Projection stream
# The filter block shares the clock root without skew adjustment, so the budget counts from the clock pin.
set_input_delay -clock clk_core -max 450 [get_ports {proj_valid proj_data* proj_tag*}]
set_input_delay -clock clk_core -min 450 [get_ports {proj_valid proj_data* proj_tag*}]
set_output_delay -clock clk_core -max 450 [get_ports proj_ready]
set_output_delay -clock clk_core -min 0 [get_ports proj_ready]

# Voxel stream
# The output DMA shares the clock root without skew adjustment, so the budget counts from the clock pin.
set_input_delay -clock clk_core -max 500 [get_ports vox_tready]
set_input_delay -clock clk_core -min 500 [get_ports vox_tready]
set_output_delay -clock clk_core -max 500 [get_ports {vox_tvalid vox_tlast vox_tdata* vox_tid* vox_tuser}]
set_output_delay -clock clk_core -min 0 [get_ports {vox_tvalid vox_tlast vox_tdata* vox_tid* vox_tuser}]

# Register port
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# In this mode the scan ports are ordinary inputs and outputs at 40% of their clock's period. Chains 0 to 63 run
# through the partitions and 64 to 66 through the top's own core flops, all on clk_core; chain 67 holds the
# register block's flops and is timed on clk_reg.
set core_clock [at_mean_arrival clk_core]
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 67} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[67]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[67]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[67]}]

# Resets
# Both resets are asynchronous and enter through synchronizers, so they carry no input delay, their paths are
# bounded by one core period, and they have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Test mode
# In normal operation scan_mode is low, which keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# Idle lane bits between partitions
# Each partition shifts the lane vector down past its own lanes and fills the top bits with zeros, so those outputs
# are constant and have no arc in its timing view. The case value states the constant; without it the next
# partition's inputs would be endpoints with no startpoint.
set lane_bits [llength [get_pins u_part0/chain_out_lanes*]]
set lanes [expr {$lane_bits / 8}]
for {set bit [expr {$lane_bits - $lanes}]} {$bit < $lane_bits} {incr bit} {
    set_case_analysis 0 [get_pins "u_part*/chain_out_lanes\[$bit\]"]
}

# Clock-domain crossings
# Configuration and status cross between clk_core and clk_reg through request/acknowledge handshakes with
# synchronizers, so each crossing is bounded by one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

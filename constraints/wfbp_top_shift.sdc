# wfbp_top scan shift mode

source /opt/signoff/sdc.tcl

# Both clocks at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# Hold scan mode, and leave the scan enable free
# Scan mode is 1 throughout test. The scan enable switches between shift and capture at the shift rate, so its own
# paths to the scan flops and the clock gates are timed in this mode, against the shift period, together with the
# scan and the functional paths of each flop.
set_case_analysis 1 [get_ports scan_mode]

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

# Every port at 40% of the shift period
# Scan chain 67 holds the register block's flops, so its ports go with the register clock.
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 67} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_reg_n scan_in[67]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[67]}]
set core_inputs [get_ports [concat {proj_valid proj_data* proj_tag* vox_tready rst_core_n} $core_scan_inputs]]
set core_outputs [get_ports [concat {proj_ready vox_tvalid vox_tlast vox_tdata* vox_tid* vox_tuser} $core_scan_outputs]]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs

# The scan enable reaches the scan flops of both clocks
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$register_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Idle lane bits between partitions
# Each partition fills the top bits of the lane vector with zeros, so those outputs are constant and have no arc
# in its timing view; the case value states the constant.
set lane_bits [llength [get_pins u_part0/chain_out_lanes*]]
set lanes [expr {$lane_bits / 8}]
for {set bit [expr {$lane_bits - $lanes}]} {$bit < $lane_bits} {incr bit} {
    set_case_analysis 0 [get_pins "u_part*/chain_out_lanes\[$bit\]"]
}

# Resets
# scan_mode takes the reset synchronizers out of the path, so in this mode both resets are ordinary inputs of
# their clocks, timed with the other inputs above.

# Clocks in shift
# The tester drives clk_core and clk_reg from one timing set in this mode, in phase at the shift rate, so paths
# between them are timed as ordinary paths of one period, setup and hold. The scan enable, which reaches the flops
# of both clocks, is then one input timed against each; with the clocks kept apart and their paths bounded by the
# functional crossings' 1 ns, its 4 ns input delay on clk_reg fell inside the bound of every clk_core flop
# (u_partN/scan_en at -8,544 ps at SS in the top's sign-off at flow commit 7867ea1).

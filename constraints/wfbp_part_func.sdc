# wfbp_part functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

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

# Port groups
set chain_inputs [get_ports {chain_in_* res_in_valid res_in_data* res_in_tid* res_in_first res_in_last res_out_ready stat_in_*}]
set chain_outputs [get_ports {chain_out_* res_out_valid res_out_data* res_out_tid* res_out_first res_out_last res_in_ready stat_out_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Chain, result and status ports
# Every partition port is registered on both sides, and neighbours sit across a top channel of at most 12 um. The
# 1000 ps period is split 450 ps inside the driving partition, 100 ps for the channel (wire, one top repeater and
# 30 ps of skew between partition pins) and 450 ps inside the receiving one, so each side sees 550 ps outside.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 550 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 550 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Reset
# The top delivers rst_core_n from a register of its own reset pipeline, so it has the same budget as the chain.
set_input_delay {*}$outside -max 550 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Scan ports
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

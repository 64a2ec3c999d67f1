# Floorplan stage
source $::env(FLOW_DIR)/lib/common.tcl

# Read the netlist
read_views
read_verilog $out/synth.v
link_design $level

# Swap in scan flops and remove the buffers from synthesis, so that the die is sized for the cells that stay
source $flow_dir/lib/scan_swap.tcl
remove_buffers
read_constraints

# Build die, rows, macros and pins
source $flow_dir/$level/floorplan.tcl
set_flow_options

# Insert taps and cut rows around macros
tapcell -distance $setup(tap_distance_um) -tapcell_master $tech(tap) -endcap_master $tech(tap) \
    -halo_width_x $setup(macro_halo_um) -halo_width_y $setup(macro_halo_um)

write_stage 2_floorplan

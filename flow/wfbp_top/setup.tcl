# wfbp_top setup

# Clock and constraints
set setup(period_ps) 1000
set setup(sdc) constraints/wfbp_top_func.sdc
set setup(threads) 8

# Synthesis
# The partitions are read as their Liberty views and stay black boxes.
set synth(keep) {wfbp_distributor wfbp_geometry wfbp_collector wfbp_regs}
set synth(abc_period_ps) [expr {0.85 * $setup(period_ps)}]
set synth(clock_gate_min) 4

# Partition abstract from its placed database
set partition_dir [file dirname $::env(LEVEL_DIR)]/wfbp_part/abstract
set synth(blocks) [list $partition_dir/wfbp_part_SS.lib]
set setup(block_lef) [list $partition_dir/wfbp_part.lef]
set setup(block_gds) {}
foreach corner {SS TT FF} { set setup(block_lib,$corner) [list $partition_dir/wfbp_part_$corner.lib] }

# Floorplan
# Channels and borders stay under the specification's 12 um; 10.8 um keeps them on the row and site grid.
set setup(channel_um) 10.8
set setup(macro_halo_um) 1.08
set setup(tap_distance_um) 25

# Fanout limit for repair
# Scan enable and the reset reach thousands of flops; with this limit repair builds them a buffer tree instead of
# the chain that slew repair strings along a long net.
set setup(max_fanout) 24

# Setup margins over sign-off
# Placement: the clock is still ideal, and the spread between partition pins (30 ps) is not yet seen.
set setup(place_margin_ps) 40
# Tree: the channels carry long hops that global routing may detour, 30 ps.
set setup(cts_margin_ps) 30
# Global route: estimated RC may lie 5% from extraction, about 15 ps on a full-period path.
set setup(grt_margin_ps) 15
set setup(hold_margin_ps) 10
set setup(place_density) 0.55

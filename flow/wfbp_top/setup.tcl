# wfbp_top setup

# Clock and constraints
set setup(period_ps) 1000
set setup(sdc) constraints/wfbp_top_func.sdc
set setup(threads) 8

# Synthesis
# The partitions are read as their Liberty views and stay black boxes.
set synth(keep) {wfbp_distributor wfbp_geometry wfbp_collector wfbp_regs}
# ABC maps the top for 60% of the period. At 85% it built the geometry sequencer's 32-bit multiply-accumulate as a
# chain of 30 majority gates, which its wireless model put under the target and which missed by 428 ps placed.
set synth(abc_period_ps) [expr {0.6 * $setup(period_ps)}]
set synth(clock_gate_min) 4

# Allow the flop with an asynchronous set for the reset synchronizers
# The technology setup bars it because no scan flop has an asynchronous set. The partitions take their reset
# synchronously, but the top's two synchronizers assert at once, so the top lifts the bar on the LVT cell alone, and
# scan leaves those four flops plain.
set tech(dont_use) [lsearch -all -inline -not -exact $tech(dont_use) DFFASRHQNx1_ASAP7_75t_L]

# Partition views from its finished database, or its placed abstract until they exist
set partition_dir [file dirname $::env(LEVEL_DIR)]/wfbp_part
if {[file exists $partition_dir/views/wfbp_part.lef]} {
    set synth(blocks) [list $partition_dir/views/wfbp_part_ss.lib]
    set setup(block_lef) [list $partition_dir/views/wfbp_part.lef]
    set setup(block_gds) [list $partition_dir/6_final.gds]
    foreach corner {SS TT FF} { set setup(block_lib,$corner) [list $partition_dir/views/wfbp_part_[string tolower $corner].lib] }
} else {
    set synth(blocks) [list $partition_dir/abstract/wfbp_part_ss.lib]
    set setup(block_lef) [list $partition_dir/abstract/wfbp_part.lef]
    set setup(block_gds) {}
    foreach corner {SS TT FF} { set setup(block_lib,$corner) [list $partition_dir/abstract/wfbp_part_[string tolower $corner].lib] }
}

# Scan
# The partitions' chains pass straight through on scan_in[63:0]. The top's own flops form three chains of clk_core
# from scan_in[64] and one of clk_reg on scan_in[67], so that no chain crosses a clock domain. The flops of the two
# reset synchronizers stay plain.
set setup(scan_chains) 4
set setup(scan_first_chain) 64
set setup(scan_max_length) 1500
set setup(scan_keep) {u_reset_core.stage* u_reset_reg.stage*}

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

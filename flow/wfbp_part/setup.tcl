# wfbp_part setup

# Clock and constraints
set setup(period_ps) 1000
set setup(sdc) constraints/wfbp_part_func.sdc
set setup(threads) 8

# Synthesis
# ABC maps for 85% of the period because placement, the tree and the scan muxes add delay that it does not see.
set synth(keep) {wfbp_lane wfbp_normalizer wfbp_voxel_acc}
set synth(blocks) {}
set synth(clock_gate_min) 4
set synth(abc_period_ps) [expr {0.85 * $setup(period_ps)}]

# No hardened blocks inside
set setup(block_lef) {}
set setup(block_gds) {}
foreach corner {SS TT FF} { set setup(block_lib,$corner) {} }

# Scan
# Chains stay under 1,500 flops, as the specification asks; eight give about 900 each.
set setup(scan_chains) 8
set setup(scan_max_length) 1500
set setup(scan_keep) {}

# Floorplan
set setup(utilization) 0.52
# The target holds for the finished design, so the die is sized for the cell area that the flow grows from the
# scan netlist: placement repair (buffers on long and high-fanout nets, upsizing), then the tree, hold buffers and
# later repair. Both factors are measured again at each new netlist.
set setup(place_growth) 1.05
set setup(final_growth) 1.10
set setup(aspect) 2.0
set setup(core_margin_um) 1.08
set setup(macro_halo_um) 1.08
set setup(tap_distance_um) 25

# Clock tree
# Leaf clusters of 30 flops within 50 um took a level off the tree against 20 within 40, for 30 ps less insertion.
# The tree builder caps a cluster at the fanout limit below, 24.
set setup(cts_cluster_size) 30
set setup(cts_cluster_diameter_um) 50
# A BUFx8 leaf with 24 flops took 48 to 55 ps at SS, a BUFx12f about 30.
set setup(cts_leaf_buffer) BUFx12f_ASAP7_75t_SL
# The tree buffer is also the root buffer of every gated net's tree. With BUFx16f there, 830 of them took
# 266.2 um2 and the partition routed at 53.13% (flow commit ef64629); with BUFx12f a trial routed at 52.76%
# with setup +21.6 ps and hold +7.6 ps at sign-off (runs/part_clock.rst, a smaller root buffer).
set setup(cts_tree_buffer) BUFx12f_ASAP7_75t_SL
# Clock gates are the macro sinks of the tree; 16 to a leaf within 50 um kept the lane's gate tree at three levels.
set setup(cts_gate_cluster_size) 16
set setup(cts_gate_cluster_diameter_um) 50
# Tree buffers driving this many others are split in two
set setup(clock_split_fanout) 8
# Of the 50 ps of skew inside the partition, the SRAMs may lead the registers by 20 ps
set setup(cts_sram_lead_ps) 20

# Clock gates whose registers exceed this count or span are split, into groups of at least the least count
set setup(clock_gate_split_size) 48
set setup(clock_gate_split_um) 40
set setup(clock_gate_split_least) 16

# Fanout limit for repair
# Scan enable and the reset reach thousands of flops; with this limit repair builds them a buffer tree instead of
# the chain that slew repair strings along a long net.
set setup(max_fanout) 24

# Setup margins over sign-off
# Placement: the clock is still ideal, and the tree's skew inside the partition (50 ps) and legalisation are not
# yet seen, so placement repairs to 60 ps beyond sign-off.
set setup(place_margin_ps) 60
# Tree: global routing detours around the SRAM columns and adds wire that the Steiner estimate misses, 30 ps.
set setup(cts_margin_ps) 30
# Global route: estimated RC may lie 5% from extraction, which is about 15 ps on a full-period path.
set setup(grt_margin_ps) 15
set setup(hold_margin_ps) 10

# Placement density
set setup(place_density) 0.62

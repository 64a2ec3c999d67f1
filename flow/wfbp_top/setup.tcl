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
# ABC maps the top with Yosys's script for a delay target less its AIG rewriting step (dc2). That step rebuilt the
# Brent-Kung carry trees of the distributor's 30-bit crop adders as ripples of majority gates, which no mapping
# choice undid: with it, ABC's own delay of the distributor was 1,020 ps against the 600 ps target, and the carry
# chain from the detector centre to centre_plus[24] was 23 MAJx2 gates long after layout; without it, 486 ps (the
# geometry sequencer 634 ps against 766), for 3.8% more logic area.
set synth(abc_script) {strash; &get -n; &fraig -x; &put; scorr; dretime; retime -o -D {D}; strash; &get -n; &dch -f; &nf -D {D}; &put; buffer; upsize -D {D}; dnsize -D {D}; stime -p}
set synth(clock_gate_min) 4
# A tie cell for each constant pin: with one, a TIELOx1 drove 275 pins (partition inputs and two
# reset synchronizers' D pins) at up to 37.5 ns of slew in sign-off's electrical check.
set synth(tie_per_pin) 1

# Allow the flop with an asynchronous set or clear for the reset synchronizers and the port registers
# The technology setup bars it because no scan flop has an asynchronous set or clear. The partitions take their reset
# synchronously, but the top's two synchronizers assert at once, and the registers of proj_ready (two: the
# distributor's own and the port's) and reg_ack take their reset value with them, so the top lifts the bar on the LVT
# cell alone, and scan leaves those seven flops plain.
set tech(dont_use) [lsearch -all -inline -not -exact $tech(dont_use) DFFASRHQNx1_ASAP7_75t_L]

# Partition views from its finished database, or its placed abstract until they exist
# The placed abstract was written with an ideal clock, so its arcs hold no insertion delay for the tree to balance.
set partition_dir [file dirname $::env(LEVEL_DIR)]/wfbp_part
if {[file exists $partition_dir/views/wfbp_part.lef]} {
    set synth(blocks) [list $partition_dir/views/wfbp_part_ss.lib]
    set setup(block_lef) [list $partition_dir/views/wfbp_part.lef]
    set setup(block_gds) [list $partition_dir/6_final.gds]
    foreach corner {SS TT FF} { set setup(block_lib,$corner) [list $partition_dir/views/wfbp_part_[string tolower $corner].lib] }
    set setup(block_clock_ideal) 0
} else {
    set synth(blocks) [list $partition_dir/abstract/wfbp_part_ss.lib]
    set setup(block_lef) [list $partition_dir/abstract/wfbp_part.lef]
    set setup(block_gds) {}
    foreach corner {SS TT FF} { set setup(block_lib,$corner) [list $partition_dir/abstract/wfbp_part_[string tolower $corner].lib] }
    set setup(block_clock_ideal) 1
}

# Scan
# The partitions' chains pass straight through on scan_in[63:0]. The top's own flops form three chains of clk_core
# from scan_in[64] and one of clk_reg on scan_in[67], so that no chain crosses a clock domain. The flops of the two
# reset synchronizers and the proj_ready and reg_ack registers stay plain.
set setup(scan_chains) 4
set setup(scan_first_chain) 64
set setup(scan_max_length) 1500
set setup(scan_keep) {u_reset_core.stage* u_reset_reg.stage* u_distributor/proj_ready* u_regs/reg_ack*}

# Floorplan
# Channels and the other borders stay under the specification's 12 um; 10.8 um keeps them on the row and site grid.
set setup(channel_um) 10.8
# The west strip is over the specification's 12 um. With both rows' chain inputs facing the central channel and the
# proj_ pins level with u_part0's, global routing of the placed top left 4,517 to 5,717 edges over at 11.664 um and
# 489 at 14.688 um after 30 extra iterations, and none at 16.416 um (after 24), the narrowest tried that closed
# (widths on the 0.432 um column grid; runs/top_strip.rst, attempt 7); with the register block in the strip's south
# end, the full flow at 16.416 um routed without overflow or router marker. The strip was 23.76 um while the chain
# inputs lay 190 um apart.
set setup(west_strip_um) 16.416
set setup(macro_halo_um) 1.08
set setup(tap_distance_um) 25

# Clock tree
# Leaf clusters of 20 sinks within 30 um. The partition's 30 within 50 um drew leaves up to 66 um long in the
# 32 um wide west strip, and 19 clock pins there read up to 77.2 ps of slew at TT against 60 ps (the top's sign-off
# at flow commit 1bfe8f7; the routed ECO's upsizing of two leaf buffers took 83.8 ps to 77.2 ps). The trunk and the
# branches to the partitions and the register groups get a repeater about every 100 um, and their balance stops
# within 10 ps, about half a delay buffer.
set setup(cts_cluster_size) 20
set setup(cts_cluster_diameter_um) 30
set setup(clock_trunk_step_um) 100
set setup(clock_balance_ps) 10
set setup(clock_delay_limit) 30

# Legalizer reach in microns across and along the rows
# Buffers that repair puts over a partition must move to a channel, up to half a partition's width or height away,
# beyond the legalizer's default reach of 500 sites and 100 rows.
set setup(legalize_reach) {60 110}

# Put new cells that lie in a strip into that strip's group
# Repair buffers join no group, and the legalizer keeps cells without a group out of every fence. A buffer placed in
# a strip would then have to move to the nearest channel, about 100 um away, which is beyond the legalizer's reach.
# Input buffers are made on their port, outside the core, so a cell is judged where it would land in the core: the
# 313 port buffers left out so went to the mouth of the central channel, and their nets took 650 um detours.
# A cell that lands over a partition joins the nearest fence when no channel is nearer: with the register block
# in the south border, buffers on the configuration bus lay over u_part0, where the nearest sites outside every fence
# were 86 um away, and detailed placement stopped with DPL-0036 (runs/top_strip.rst, attempt 7).
proc join_fences {} {
    global setup
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            lappend blocks [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    lassign $setup(legalize_reach) reach_x reach_y
    set reach_x [expr {$reach_x * $dbu}]
    set reach_y [expr {$reach_y * $dbu}]
    set joined 0
    set nearest_joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set bbox [$inst getBBox]
        set x [expr {min(max(([$bbox xMin] + [$bbox xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$bbox yMin] + [$bbox yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        set home NULL
        foreach box $boxes {
            lassign $box group lx ly ux uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} { set home $group; break }
        }
        if {$home eq "NULL"} {
            # Over a partition, the nearest way out is its nearest edge; a fence no farther takes the cell
            set exit {}
            foreach part $blocks {
                lassign $part lx ly ux uy
                if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                    set exit [expr {min($x - $lx, $ux - $x, $y - $ly, $uy - $y) + $dbu}]
                    break
                }
            }
            if {![llength $exit]} continue
            set best {}
            foreach box $boxes {
                lassign $box group lx ly ux uy
                set dx [expr {max($lx - $x, 0, $x - $ux)}]
                set dy [expr {max($ly - $y, 0, $y - $uy)}]
                if {$dx > $reach_x || $dy > $reach_y || $dx + $dy > $exit} continue
                set distance [expr {$dx + $dy}]
                if {![llength $best] || $distance < [lindex $best 1]} { set best [list $group $distance] }
            }
            if {![llength $best]} continue
            set home [lindex $best 0]
            incr nearest_joined
        }
        $home addInst $inst
        incr joined
    }
    puts "fence: $joined new cells joined a fence, $nearest_joined of them from over a partition"
}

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
# Longest net between repeaters from global routing on, in um
set setup(max_wire_um) 200
set setup(place_density) 0.55

# Wire RC of the double-spaced clock nets from global routing on: M6 and M5 R and C per um, horizontal then vertical
# The routed top's trunk and branch nets extracted at 0.105 fF/um on M6 and 0.086 on M5 (flow commit a6b1d9f,
# runs/grt_correlation.rst), against the layer figures of default-rule nets.
set setup(clock_rule_rc) {1.18801E-02 1.05E-01 1.89935E-02 8.6E-02}

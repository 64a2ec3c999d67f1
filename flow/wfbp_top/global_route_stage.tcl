# wfbp_top global routing stage
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/wfbp_top/modes.tcl

# Time both modes as sign-off does (modes.tcl)
# func holds scan_en low; shift times the scan enable's setup and hold at the shift rate, and the hold of the resets
# and ports that only that mode has.
set ::clock_tree_built 1
load_modes 4_cts.odb {SS FF}
set_flow_options
set block [ord::get_db_block]

# Read the top's own estimation RC over the shared table (rc.tcl, written by scripts/calibrate_rc.py)
# On M2 and M5 no one value lies within 4% of both levels' extraction: the top's M5 carries the long clock trunks and
# its M2 the sparse channel wiring. The stages before read the shared table alone, on which the clock tree's delay
# steps are set.
source $::env(FLOW_DIR)/wfbp_top/rc.tcl

# Delay the scan enable at its port
# Its hold into every scan flop's enable sat within 20 ps of zero (the trial sign-off: -16.8 ps at FF), and repair
# would give each of those thousands of endpoints a buffer of its own. Two delay cells at the port serve them all;
# its setup is timed at the shift rate.
buffer_input scan_en HB4xp67_ASAP7_75t_L scan_en_delay_1
buffer_input scan_en HB4xp67_ASAP7_75t_L scan_en_delay_0

# Estimate the double-spaced clock nets again with their own wire RC
# estimate_parasitics -global_routing gives every segment its layer's RC and ignores the net's routing rule. The
# layer RC fits default-rule nets, which have neighbours on the next track; the double-spaced trunk and branch nets
# have almost none, and the routed top extracted their 26 nets at 109.1 fF against 203.2 fF estimated, which put the
# vox_ registers' clock 65 ps late at global route (runs/grt_correlation.rst). Those nets are estimated again from
# their Steiner trees with the fitted RC of setup(clock_rule_rc); leaf nets, which reach registers or partition
# pins, keep the global-route estimate.
proc estimate_clock_rule_nets {} {
    global setup
    lassign $setup(clock_rule_rc) h_res h_cap v_res v_cap
    set_wire_rc -clock -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]])} { set leaf 1 }
        }
        if {$leaf} continue
        est::estimate_parasitic_net [get_nets [$net getName]]
        incr count
    }
    set_wire_rc -clock -layers {M5 M6}
    puts "global_route: $count double-spaced clock nets estimated on their own wire RC"
}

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

# Put a buffer between an output port and its driver
proc buffer_output {port master name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set net [$bterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [$box xCenter] [$box yCenter]
    $cell setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $buffered
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $buffered }
    }
}

# Buffer the outputs that a flop drives directly
# Sign-off's electrical check wants a buffer at each port that switches, and found none at scan_out[67], which the
# register block's last scan flop drove (the top's sign-off at flow commit 7867ea1); it passed the ports that a gate
# drives. A buffer at every such port would add its delay to the vox_ outputs, whose budget is tight.
foreach port [get_ports * -filter "direction == output"] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    buffer_output [get_name $port] BUFx2_ASAP7_75t_L output_[string map {[ _ ] _} [get_name $port]]
    puts "global_route: buffered output [get_name $port]"
}

# Repair hold on placement estimates, with a wider margin
# Extraction after the trial route put 116 hold endpoints below this stage's old 10 ps margin, the worst 22 ps below
# its estimate (+10 ps here, -11.8 ps extracted), so hold keeps 25 ps from here. Repair on global-route estimates
# reroutes each change: the first of its passes over 7,950 endpoints had not ended after 15 minutes, against about
# two minutes on placement estimates.
estimate_parasitics -placement

# Put repeaters on long nets
# The scan hops from the south edge into the north row ran 300 um and more behind a single buffer: scan_in[26] reached
# u_part3/scan_in[2] at 370 ps slew, with no limit at the partition's pin to call it a violation, and the hop missed
# setup by 75 ps on global-route estimates (in sign-off at flow commit 7867ea1, -57.5 ps on such a hop).
# Repair runs in each mode: in func, scan_en is held low, and repair passed over the scan enable's nets as constant
# (part_reset_n[0] SE at 424.8 ps and wire5340 A at 514.5 ps, against 320 ps, in the top's sign-off and on this
# stage's estimates at flow commit af0c366).
in_each_mode { repair_design -max_wire_length $setup(max_wire_um) }

# Leave the output ports out of hold repair
# Repair works from the worst endpoint, and at an output port whose hold it could not mend without breaking the port's
# setup it stopped: 2 cells for 2,746 endpoints under the margin, at vox_tdata[42] (-4.7 ps in shift at FF, whose
# func setup kept 13 ps). The flow leaves output hold to sign-off; in the shift mode it counts from the mean arrival.
in_each_mode { set_false_path -hold -to [all_outputs] }
set setup(hold_margin_ps) 25
repair_hold

# Legalize with new cells in their strip's fence, as in placement
join_fences
detailed_placement -max_displacement $setup(legalize_reach)

# Keep M7 off the partitions' west and east edges, where their M6 pins stand
# A partition's M6 pins are 69 nm deep, with its obstruction behind them, and M7 over a partition is the top's. The
# detailed route of chain_data[1979] (flow commit 43c2def) came down from M7 onto u_part4/chain_in_data[187] by a
# via whose M6 landing reached 22 nm into the obstruction, and climbed to M7 over the unconnected res_in_ready pin:
# 8 markers on that net after the route, 6 after the ECO's route from the guides. Without M7 over the pin edges,
# an M6 pin is reached along its own track from outside the partition. The keep-out spans the pins and one M7
# pitch beside them on either side, and stops at the M7 supply straps, which block their tracks already.
proc keep_m7_off_pin_edges {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set pitch [$layer getPitch]
    # The M7 supply straps' x spans, where the keep-out stops: a strap blocks its tracks already
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
                lappend straps [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    if {[llength $straps] == 0} { error "global_route: no M7 supply straps found" }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wfbp_part"} continue
        set box [$inst getBBox]
        set depth 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M6"} continue
                    set depth [expr {max($depth, [$shape xMax] - [$shape xMin])}]
                }
            }
        }
        if {$depth == 0} { error "global_route: [$inst getName] has no M6 pins" }
        set reach [expr {$depth + 2 * $pitch}]
        set spans [list [list [expr {[$box xMin] - $pitch}] [expr {[$box xMin] + $reach}]] \
                       [list [expr {[$box xMax] - $reach}] [expr {[$box xMax] + $pitch}]]]
        foreach strap $straps {
            lassign $strap s0 s1
            set cut {}
            foreach span $spans {
                lassign $span x0 x1
                if {$s1 <= $x0 || $s0 >= $x1} { lappend cut $span; continue }
                if {$s0 > $x0} { lappend cut [list $x0 $s0] }
                if {$s1 < $x1} { lappend cut [list $s1 $x1] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span x0 x1
            odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
            incr count
        }
    }
    puts "global_route: $count M7 keep-outs over the partitions' M6 pin edges"
}
keep_m7_off_pin_edges

# Route with reserved capacity on the crowded lower layers
# M5 and M6 keep only 5%: the ports leave on M6 at the east edge, where 15% left 47 edges over capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-[lindex $tech(signal_layers,$level) 1] 0.05
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# Repair with the global-route margin
# Slew keeps a 45% margin. Long hops read up to 1.7 times their estimate in sign-off: the scan hop into
# u_collector/u_buffer_b.head[56] SI, 218 ps here, 375 ps signed off, routed along the channel between the
# partition rows on M2, and 56 pins at SS ended over 320 ps with a 15% margin (flow commit af0c366; the earlier
# technology RC, with 15%, left 80).
estimate_parasitics -global_routing
estimate_clock_rule_nets
in_each_mode { repair_design -slew_margin 45 -max_wire_length $setup(max_wire_um) }
repair_timing -setup -setup_margin $setup(grt_margin_ps)

# Repair hold again for the paths that setup repair sped up
# In the first such run setup repair swapped 65 cells to SLVT, and 356 endpoints fell below the margin.
estimate_parasitics -placement
global_route -start_incremental
repair_hold
join_fences
detailed_placement -max_displacement $setup(legalize_reach)
global_route -end_incremental
estimate_parasitics -global_routing
estimate_clock_rule_nets
puts "global_route: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps on global-route estimates"
in_each_mode {
    puts "global_route: slew in [sta::cmd_mode_name] on global-route estimates"
    report_check_types -max_slew -violators
}

write_stage 5_global_route

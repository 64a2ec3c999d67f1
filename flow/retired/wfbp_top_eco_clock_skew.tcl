# Retired ECO step of the top: clock skew for setup
# Outside the build and CI: no make target or stage reads this file. It ran in the top's routed ECO at flow commit
# 8ad9720, where flow/wfbp_top/eco.tcl held these procedures and eco_after_start called
# 'skew_setup_registers 5 3 20 2' after move_marker_cells. The top's synthesis of flow commits after it keeps the
# crop adders' carry trees and gives proj_ready a port register of its own, so the layout needs no such skew.

# Skew the clocks of registers on setup paths under the margin
# At flow commit 9355605 sign-off missed setup on the crop adders' carry chain (u_distributor/centre[0] to
# centre_plus[24] to [29], 27 MAJ stages, down to -28.8 ps at SS) and on proj_ready (-27.7 ps). Every logic cell of
# the chain was SLVT already, and proj_ready's register clears asynchronously, so it has only the LVT DFFASRHQNx1.
# The leaves of the west group differ by about 30 ps, too little to gain from by moving a pin to another one. A
# register at a failing D pin whose paths out keep the margin plus the added delay gets up to stages clock buffers
# in series in front of its clock pin, one chain per leaf, added while its worst D slack stays under the margin; the
# register behind a failing output, if its paths in keep that margin, takes a leaf buffer of its own beside it on the
# net levels above its leaf. Hung on the leaf's parent net directly, proj_ready's clock pin read 81.4 ps of slew at
# TT against 60; through a buffer of its own on that net the output still missed by 9.5 ps after the route, so the
# buffer hangs two levels up. The hold repair that follows mends what the moved clocks cost the paths into them.
proc cell_centre_um {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc destroy_wire {net} {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
proc worst_slack {pin} {
    set worst 1e9
    in_each_mode { set worst [expr {min($worst, [get_property $pin slack_max])}] }
    return $worst
}
proc skew_setup_registers {margin_ps stages stage_ps levels} {
    global tech
    set later {}
    set earlier {}
    in_each_mode {
        foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin_ps] {
            set end_pin [$end pin]
            set is_port [llength [get_ports -quiet [get_full_name $end_pin]]]
            set cell [get_cells -quiet -of_objects [expr {$is_port ? [get_property $end startpoint] : $end_pin}]]
            if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            if {[get_pins -quiet -of_objects $cell -filter "name == CLK"] eq ""} continue
            if {$is_port} { dict set earlier [get_full_name $cell] 1 } else { dict set later [get_full_name $cell] 1 }
        }
    }

    # Delay the capture clocks, one chain of buffers per leaf net
    set groups {}
    foreach name [dict keys $later] {
        set cell [get_cells $name]
        set spare [worst_slack [get_pins -of_objects $cell -filter "name == QN"]]
        if {$spare < $margin_ps + $stages * $stage_ps} {
            puts "eco: $name keeps its clock, its paths out keep [format %.1f $spare] ps"
            continue
        }
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set placed {}
    dict for {leaf pins} $groups {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [cell_centre_um [get_cells -of_objects $pin]] px py
            set x [expr {$x + $px / [llength $pins]}]
            set y [expr {$y + $py / [llength $pins]}]
        }
        set data_pins [lmap pin $pins { get_pins -of_objects [get_cells -of_objects $pin] -filter "name == D" }]
        destroy_wire [get_nets $leaf]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set worst [tcl::mathfunc::min {*}[lmap pin $data_pins { worst_slack $pin }]]
            if {$worst >= $margin_ps} break
            insert_buffer -load_pins $pins -buffer_cell $tech(clock_leaf) -buffer_name eco_clock_skew \
                -net_name eco_clock_skew_net -location [list $x $y]
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
                -filter "direction == output"]]
            lappend placed [sta::sta_to_db_inst $buffer]
            puts "eco: [get_full_name $buffer] ($tech(clock_leaf)) delays [llength $pins] clock pins of $leaf at\
                ([format %.2f $x], [format %.2f $y]); their worst setup was [format %.1f $worst] ps"
        }
        set worst [tcl::mathfunc::min {*}[lmap pin $data_pins { worst_slack $pin }]]
        puts "eco: [llength $pins] registers on $leaf at [format %.1f $worst] ps setup: [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]"
    }

    # Take the launch clocks of failing outputs one level up the tree
    foreach name [dict keys $earlier] {
        set cell [get_cells $name]
        set spare [worst_slack [get_pins -of_objects $cell -filter "name == D"]]
        if {$spare < $margin_ps + $stage_ps} {
            puts "eco: $name keeps its clock, its paths in keep [format %.1f $spare] ps"
            continue
        }
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        set leaf [get_nets -of_objects $clock_pin]
        set parent $leaf
        for {set level 0} {$level < $levels} {incr level} {
            set driver [get_cells -of_objects [get_pins -of_objects $parent -filter "direction == output"]]
            set parent [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
        }
        lassign [cell_centre_um $cell] x y
        destroy_wire $leaf
        destroy_wire $parent
        insert_buffer -load_pins $clock_pin -buffer_cell $tech(clock_leaf) -buffer_name eco_clock_skew \
            -net_name eco_clock_skew_net -location [list $x $y]
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        set input [get_pins -of_objects $buffer -filter "direction == input"]
        disconnect_pin [get_nets -of_objects $input] $input
        connect_pin $parent $input
        lappend placed [sta::sta_to_db_inst $buffer]
        puts "eco: $name clocked through [get_full_name $buffer] ($tech(clock_leaf)) from [get_full_name $parent],\
            $levels levels above [get_full_name $leaf]; setup [format %.1f [worst_slack [get_pins -of_objects $cell -filter "name == QN"]]] ps"
    }

    # Make room for the buffers, legalize them alone and fill the rows again
    if {![llength $placed]} return
    place_new_cells $placed ECO_SKEW_FILL_
    foreach buffer $placed {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}

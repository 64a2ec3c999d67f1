# Routed ECO stage
source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/supply.tcl

# Read the level's own ECO steps
# flow/LEVEL/eco.tcl may set eco() options and define hooks, each called at its step when it exists:
#   eco_load ODB          read the views, the database and the constraints, and set eco_scenes
#   eco_constraints       read the constraints once the parasitics are in
#   eco_after_start       own changes, once incremental global routing has started
#   eco_clock_split CELL  after a slow leaf's far pins got a leaf buffer of their own
#   eco_before_end        before incremental global routing ends
#   eco_after_route RPT   markers that a route from the guides left (RPT): returns how many of them it cleared by
#                         taking out what the router may not move; when that is every one, the route stands
#   eco_before_write      before the stage is written
# Options: eco(hold_margin_ps), eco(clock_slew_limit_ps), eco(upsize_clock_leaves), and eco(clear_guides), which
# routes with the changed nets' guides alone first (1) or keeps every guide (0), and eco(full_route), which takes every
# signal wire out and routes the whole level again from its guides (1), and eco(route_end_iter), the detailed
# router's last pass.
set eco(hold_margin_ps) $setup(hold_margin_ps)
set eco(clock_slew_limit_ps) 50
set eco(upsize_clock_leaves) 1
set eco(clear_guides) 1
set eco(full_route) 0
set eco(route_end_iter) 20
if {[file exists $flow_dir/$level/eco.tcl]} {
    source $flow_dir/$level/eco.tcl
}
# Routing every net again needs every net's guides: with the changed nets' guides alone, the others would keep neither
# wires nor guides
if {$eco(full_route) && $eco(clear_guides)} {
    error "eco: eco(full_route) 1 needs eco(clear_guides) 0"
}
proc eco_hook {name args} {
    if {[llength [info procs ::$name]]} {
        puts "eco: $name"
        ::$name {*}$args
    }
}

# Read cells and macros at the three sign-off corners
# Sign-off judges clock-pin slew at TT, which the other stages never load. A level that defines eco_load reads its
# database and constraints itself, and names its timing scenes in eco_scenes.
if {[llength [info procs eco_load]]} {
    eco_hook eco_load 5_route.odb
} else {
    suppress_message STA 1212
    suppress_message STA 1140
    foreach lef [concat $tech(lef) $tech(macro_lef) $setup(block_lef)] {
        read_lef $lef
    }
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach lib [concat $tech(lib,$corner) $tech(macro_lib,$corner) $setup(block_lib,$corner)] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $out/5_route.odb
    set eco_scenes {SS TT FF}
}
set_flow_options
set block [ord::get_db_block]
file mkdir $out/eco

# Extract parasitics with the kit's rules and time every corner on them
# Extraction in this session rewrites the routed wires in memory (their patches go), and a detailed route after it
# met broken wiring on every net, so a separate OpenROAD process extracts a written database.
proc extract {name database} {
    global out tech
    set script $out/eco/extract_$name.tcl
    set handle [open $script w]
    puts $handle "read_db $database"
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle "extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules"
    puts $handle "write_spef $out/eco/$name.spef"
    close $handle
    exec $::env(OPENROAD) -no_init -no_splash -threads [ord::thread_count] -exit $script > $out/eco/extract_$name.log 2>@1
    foreach scene $::eco_scenes {
        read_spef -corner $scene $out/eco/$name.spef
    }
    puts "eco: parasitics of $database extracted apart"
}
extract 5_route $out/5_route.odb

# Read the constraints of both modes
# In the partition, the functional constraints with scan_en free hold every hold check of the shift mode as well,
# which differs only in its 10 ns period; setup from scan_en is timed at that period, so it stays out here. A level
# whose ports differ between the modes (the top) defines eco_constraints and times both modes as scenes.
set ::clock_tree_built 1
if {[llength [info procs eco_constraints]]} {
    eco_hook eco_constraints
} else {
    read_constraints 1
    set_false_path -setup -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# Clock pins over a slew at TT, as {pin slew_ps}
proc slow_clock_pins {limit_ps} {
    set scene [sta::find_scene TT]
    set slow {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 2], [$vertex slew_scenes_string fall $scene max 0 2])}]
        if {$slew > $limit_ps} { lappend slow [list $pin $slew] }
    }
    return $slow
}

# Report slack and the worst clock-pin slew
proc report_eco {label} {
    set setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set worst 0
    foreach item [slow_clock_pins 0] { set worst [expr {max($worst, [lindex $item 1])}] }
    puts "eco: $label: setup $setup_ps ps, hold $hold_ps ps, clock-pin slew at TT $worst ps"
}
report_eco "before"

# Margins
# Sign-off's limit on clock-pin slew at TT is 60 ps in this kit; pins above 50 ps are mended, since the new wires
# are extracted only after routing. Hold keeps the flow's margin unless the level sets its own. A delay cell goes in
# only where setup keeps that margin too.
set clock_slew_limit_ps $eco(clock_slew_limit_ps)
set hold_margin_ps $eco(hold_margin_ps)
set setup_floor_ps $eco(hold_margin_ps)

# A location in um moved out of any hardened block, beyond its halo
# A delay cell in front of a partition's input pin would otherwise stand over the partition, where no row is free,
# and the legalizer found no site for it within its reach (DPL-0036 on the first top ECO).
proc outside_blocks {x y} {
    global block setup
    set dbu [$block getDbUnitsPerMicron]
    set clear [expr {$setup(macro_halo_um) + 0.5}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - $clear}]
        set x1 [expr {[$box xMax] / double($dbu) + $clear}]
        set y0 [expr {[$box yMin] / double($dbu) - $clear}]
        set y1 [expr {[$box yMax] / double($dbu) + $clear}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Make room for new and resized cells, legalize them alone and fill the rows again
# Fill goes only beside the cells: filling the whole block again met the old wires everywhere (414,920 markers at
# half of the router's first pass). The window reaches a row above and below and 2 um beyond the cell at each side.
# A level with fences puts each new cell into the fence where it lies (the top's strips): the legalizer keeps cells
# without a group out of every fence, and all 263 of a first top ECO failed to legalize so.
proc place_new_cells {cells prefix} {
    global block tech setup
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set removed_area 0
    set removed 0
    # A level may first move the new cells to free or filled sites of their own region (eco_fit_cells), so that
    # legalization with every other cell locked finds room.
    eco_hook eco_fit_cells {*}$cells
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - 2000}]
        set x1 [expr {[$box xMax] + 2000}]
        set y0 [expr {[$box yMin] - $row_height}]
        set y1 [expr {[$box yMax] + $row_height}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] getName] ni $tech(fill)} continue
            set fill [$other getBBox]
            if {[$fill xMax] <= $x0 || [$fill xMin] >= $x1 || [$fill yMax] <= $y0 || [$fill yMin] >= $y1} continue
            set removed_area [expr {$removed_area + [$fill getDX] * [$fill getDY]}]
            odb::dbInst_destroy $other
            incr removed
        }
    }
    puts "eco: $removed fill cells taken out ([format %.3f [expr {$removed_area / 1e6}]] um2)"

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $cells} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[llength [info procs ::join_fences]]} {
        join_fences
    }
    if {[info exists setup(legalize_reach)]} {
        detailed_placement -max_displacement $setup(legalize_reach)
    } else {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        puts "eco: [$inst getName] placed at [$inst getLocation]"
    }

    filler_placement -prefix $prefix $tech(fill)
    set refilled 0
    set refilled_area 0
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        incr refilled
        set refilled_area [expr {$refilled_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    puts "eco: $refilled fill cells put back ([format %.3f [expr {$refilled_area / 1e6}]] um2)"
    return [list $removed_area $refilled_area]
}

# Take the rule off the clock nets during incremental global routing
# With the rule, the clock nets' loaded guides read as about 200 times a cell's capacity and global routing stopped
# with GRT-0232. The rule goes back before detailed routing.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "eco: [llength $ruled] nets without their routing rule during global routing"
global_route -start_incremental

# Measure the cell area ahead of the changes
proc cell_area {fill_masters} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_masters} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return $area
}
set fill_masters $tech(fill)
eco_hook eco_after_start
set area_before [cell_area $fill_masters]

# Mend the slow clock pins
# An upsized leaf buffer helps only where the leaf is short. At the largest buffer the slow pins take a buffer of
# their own beside them, which also takes their wire off the leaf net.
set clock_sizes [expr {$eco(upsize_clock_leaves) ? [concat $tech(clock_buffers) $tech(clock_root)] : {}}]
set new_cells {}
set changed_nets {}
set slow_nets {}
foreach item [slow_clock_pins $clock_slew_limit_ps] {
    lassign $item pin slew
    puts "eco: clock pin [get_full_name $pin] at $slew ps at TT"
    dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
dict for {name pins} $slow_nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    set size [lsearch -exact $clock_sizes $master]
    set db_net [sta::sta_to_db_net $net]
    lappend changed_nets $db_net
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
        set larger [lindex $clock_sizes [expr {$size + 1}]]
        replace_cell $driver_cell $larger
        lappend new_cells [sta::sta_to_db_inst $driver_cell]
        puts "eco: upsized [get_full_name $driver_cell] from $master to $larger"
        continue
    }

    # Place the new buffer at the centre of its loads
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0 / [llength $pins]}]
    }
    # Name nets apart from cells: insert_buffer numbers both from one counter, and a net and a cell of one name
    # stop Yosys reading the netlist
    insert_buffer -load_pins $pins -buffer_cell $tech(clock_leaf) -buffer_name eco_clock_split \
        -net_name eco_clock_split_net -location [list $x $y]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
    eco_hook eco_clock_split [$buffer getName]
    lappend new_cells $buffer
    foreach entry $ruled {
        if {[lindex $entry 0] eq $db_net} { lappend ruled [list [[$buffer findITerm Y] getNet] [lindex $entry 1]] }
    }
    incr split
    puts "eco: [$buffer getName] ($tech(clock_leaf)) takes [llength $pins] loads off $name at ($x, $y)"
}
puts "eco: [dict size $slow_nets] clock nets mended, $split by a new buffer"

# Find the hold endpoints under the margin, each once at its worst
# Path ends die at the first netlist change, so only names and slacks are kept. With several scenes an endpoint
# can come back once for each, and two delay cells in front of one pin left a short on M2 that twenty router passes
# kept (the top's ECO at flow commit af0c366).
set worst_hold {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst_hold $name] || $slack < [dict get $worst_hold $name]} {
        dict set worst_hold $name $slack
    }
}
set ends {}
dict for {name slack} $worst_hold {
    lappend ends [list $name [format %.1f $slack]]
}
set ends [lsort -real -index 1 $ends]
puts "eco: [llength $ends] hold endpoints under $hold_margin_ps ps"

# Put a delay cell in front of each, the smallest that reaches the margin
set delay_cells [lsearch -all -inline $tech(hold_buffers) HB*]
set mended 0
foreach end $ends {
    lassign $end name hold_ps
    if {[llength [get_ports -quiet $name]]} {
        puts "eco: hold $name at $hold_ps ps is a port, left"
        continue
    }
    set pin [get_pins $name]
    set setup_ps [get_property $pin slack_max]
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$load findITerm [get_property $pin lib_pin_name]] getBBox]
    set location [outside_blocks [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    set old_net [get_nets -of_objects $pin]
    insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] -buffer_name eco_hold -net_name eco_hold_net \
        -location $location
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]

    # Step up the delay cell until hold reaches the margin or setup would fall under its floor
    foreach larger [lrange $delay_cells 1 end] {
        if {[get_property $pin slack_min] >= $hold_margin_ps} break
        set master [get_property $cell ref_name]
        replace_cell $cell $larger
        if {[get_property $pin slack_max] < $setup_floor_ps} {
            replace_cell $cell $master
            break
        }
    }
    set after_hold [format %.1f [get_property $pin slack_min]]
    set after_setup [format %.1f [get_property $pin slack_max]]

    # Take the cell out again where setup can't spare it
    if {$after_setup < $setup_floor_ps || $after_hold <= $hold_ps} {
        puts "eco: hold $name at $hold_ps ps left, setup would be $after_setup ps"
        set new_net [get_nets -of_objects $pin]
        disconnect_pin $new_net $pin
        connect_pin $old_net $pin
        delete_instance $cell
        delete_net $new_net
        continue
    }
    lappend new_cells [sta::sta_to_db_inst $cell]
    lappend changed_nets [sta::sta_to_db_net $old_net]
    incr mended
    puts "eco: [get_full_name $cell] ([get_property $cell ref_name]) at $name: hold $hold_ps -> $after_hold ps, setup [format %.1f $setup_ps] -> $after_setup ps"
}
puts "eco: $mended delay cells inserted"

# Place the new and resized cells, and check that the fill closes the rows again
lassign [place_new_cells $new_cells ECO_FILL_] removed_area refilled_area
check_placement -verbose
set area_after [cell_area $fill_masters]
puts "eco: new cells take [format %.3f [expr {($area_after - $area_before) / 1e6}]] um2"
if {$removed_area != $refilled_area + ($area_after - $area_before)} {
    error "eco: the fill does not close the rows again"
}

# Route the changed nets again
# Their old wires go, so that the router connects the new pins; global routing gives them guides first.
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: wires of [llength $changed_nets] nets destroyed"
eco_hook eco_before_end
global_route -end_incremental
foreach entry $ruled {
    [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}
connect_supplies

# Keep guides on the changed nets alone, or on every net
# With the guides of every net in place, the router assigned tracks for the whole block again (169,490 wires against
# 476 with the changed nets' guides alone). Without guides, though, the router can neither rip up a neighbour that a
# new wire meets nor find its pins: on the partition's 228 delay cells it stopped on DRT-1231 (a scan-enable pin of
# an untouched flop, whose net had lost its guides) in three attempts and then left 1,418 markers. A level sets
# eco(clear_guides) 0 to keep every guide; otherwise a route that stops or leaves markers is run again with all of
# them put back. With every guide kept, the same ECO stopped on DRT-1231 twice and then left 1,272 markers near the
# new cells that 16 more passes did not clear, so a route that fails with every guide is run once more with every
# signal wire taken out (eco(full_route) does that from the start).
proc save_guides {nets} {
    set saved {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm]]
        }
        if {[llength $guides]} { dict set saved $net $guides }
    }
    return $saved
}
proc restore_guides {saved} {
    set restored 0
    dict for {net guides} $saved {
        if {[llength [$net getGuides]]} continue
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1 congested connected
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $connected
        }
        incr restored
    }
    puts "eco: guides put back on $restored nets"
}
set routed_nets {}
foreach net [$block getNets] {
    if {$net in $changed_nets || [$net getWire] eq "NULL"} continue
    lappend routed_nets $net
}
set saved_guides [expr {$eco(clear_guides) ? [save_guides $routed_nets] : {}}]
if {$eco(clear_guides)} {
    foreach net $routed_nets { $net clearGuides }
    puts "eco: guides taken off [llength $routed_nets] routed nets"
} else {
    puts "eco: guides kept on [llength $routed_nets] routed nets"
}

# Route; again on a pin without access point, and with every guide once the changed nets' guides alone fail
# Detailed routing of an ECO can stop with DRT-1231 on nets that were not touched. Their wires then go as well.
proc route_eco {} {
    global out
    set handle [open $out/reports/eco_drc.rpt w]
    close $handle
    if {[catch {
        detailed_route -output_drc $out/reports/eco_drc.rpt -output_maze $out/reports/eco_maze.log -verbose 1 \
            -droute_end_iter $::eco(route_end_iter)
    } message]} {
        return $message
    }
    set markers 0
    set handle [open $out/reports/eco_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "*violation type*" $line]} { incr markers }
    }
    close $handle
    puts "eco: $markers router markers"
    return [expr {$markers ? "markers $markers" : ""}]
}
proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts "eco: wires of all $destroyed signal nets destroyed, routing from the guides"
}
set attempts 0
set all_guides [expr {!$eco(clear_guides)}]
set full_route 0
if {$eco(full_route)} {
    destroy_signal_wires
    set full_route 1
}
while {[set message [route_eco]] ne ""} {
    incr attempts
    if {$full_route} {
        # A level may clear markers that the router can't, such as spacing to a supply's via stack. The router keeps
        # the special wires that it read at its first run in the session, so a second route still met the removed
        # stack and left the same marker (the top's ECO at flow commit 08b0508); when every marker is cleared, the
        # route stands as it is, and sign-off's DRC and routing checks judge it.
        if {[string match "markers *" $message]} {
            set markers [lindex $message 1]
            set cleared [eco_hook eco_after_route $out/reports/eco_drc.rpt]
            if {[string is integer -strict $cleared] && $cleared == $markers} {
                puts "eco: all $markers router markers cleared, the route stands"
                break
            }
        }
        error "eco: routing from the guides failed: $message"
    }
    if {!$all_guides} {
        # Put every guide back and route again
        puts "eco: route with the changed nets' guides alone failed ($message); every guide goes back"
        restore_guides $saved_guides
        set all_guides 1
        continue
    }
    if {$attempts > 2 || ![string match *DRT-1231* $message]} {
        # Markers that the router can't clear among the old wires, or a second pin without access point: every
        # signal wire goes, and the router starts again from the guides
        destroy_signal_wires
        set full_route 1
        continue
    }
    # The error text names no pin, so the pins come from the stage's own log
    set handle [open $out/logs/5_eco.log]
    set names [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $handle]]
    close $handle
    set blocked {}
    foreach {all name} $names {
        # The database keeps the escapes that the log shows (lane\[0\].u_lane/...); a name without them is tried next
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
        if {$inst eq "NULL"} { error "eco: DRT-1231 names $name, which the database lacks" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { lappend blocked $net }
        }
    }
    if {![llength $blocked]} { error "eco: $message" }
    foreach net $blocked {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] destroyed after DRT-1231"
    }
}

# Every signal net with two or more pins keeps wires
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "eco: net [$net getName] has no wires" }
    }
}
if {$open} {
    error "eco: $open nets have no wires after routing"
}

# Check the supplies
check_supplies

# Time the result on new parasitics
write_db $out/eco/5_eco_routed.odb
extract 5_eco $out/eco/5_eco_routed.odb
report_eco "after"
foreach item [slow_clock_pins $clock_slew_limit_ps] {
    puts "eco: clock pin [get_full_name [lindex $item 0]] still at [lindex $item 1] ps at TT"
}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

eco_hook eco_before_write
write_stage 5_eco

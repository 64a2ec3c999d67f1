# wfbp_top ECO steps
# The library's ECO stage reroutes only the nets that it changes; the top also reroutes the nets on which the
# detailed route left a marker. The top's route ended with one (an M3 spacing marker beside the east strap's via
# stack) after twenty passes, and the ECO stage stops on any marker that its own route leaves.

# Nets named in the detailed route's marker report
proc marker_nets {report} {
    set block [ord::get_db_block]
    set handle [open $report]
    set nets {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: marker report names net $name, which the database lacks"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
            lappend nets $net
        }
    }
    close $handle
    return $nets
}

# Move the cell at each marker off the supply strap, once global routing follows changes
# The marker that rerouting its net left (M3 spacing to VSS) lies at the SE pin of a flop under the east M7 VSS
# strap, beside the M3 pad of the strap's via stack on the row's rail. For each marker net, the cell whose pin lies
# nearest the marker moves along its row, to the nearest place that holds only fill and keeps the cell's pins
# 0.2 um clear of every M7 strap. Fill there goes and the rows are filled again; the cell's nets lose their wires,
# and global routing gives them new guides.
proc strap_spans {} {
    set block [ord::get_db_block]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
                lappend spans [list [expr {[$shape xMin] - 200}] [expr {[$shape xMax] + 200}]]
            }
        }
    }
    return $spans
}
proc under_strap {inst x spans} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x0 [expr {[$pin xMin] - [$box xMin] + $x}]
        set x1 [expr {[$pin xMax] - [$box xMin] + $x}]
        foreach span $spans {
            if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} { return 1 }
        }
    }
    return 0
}
proc move_marker_cells {report} {
    set block [ord::get_db_block]
    set spans [strap_spans]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set moved {}
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set mx [expr {round(($x0 + $x1) / 2.0 * 1000)}]
        set my [expr {round(($y0 + $y1) / 2.0 * 1000)}]
        set best ""
        set best_distance 1e12
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                set pin [$iterm getBBox]
                set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $mx) + abs(([$pin yMin] + [$pin yMax]) / 2 - $my)}]
                if {$distance < $best_distance} { set best $inst; set best_distance $distance }
            }
        }
        if {$best eq "" || $best in $moved} continue
        set box [$best getBBox]
        set width [$box getDX]
        set y [$box yMin]
        # Free places in the cell's row, nearest first, 20 um each way
        set old_x [$box xMin]
        set old_y [$box yMin]
        set height [$box getDY]
        # Rows within four rows of the cell's, its own first
        set rows {}
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r dy] != $height || abs([$r yMin] - $old_y) > 4 * $height} continue
            if {[$r xMin] > $old_x || [$r xMax] < $old_x + $width} continue
            lappend rows [list [expr {abs([$r yMin] - $old_y)}] [$r yMin] [$r xMin] [$r xMax] [$row getOrient]]
        }
        set target ""
        foreach entry [lsort -integer -index 0 $rows] {
            lassign $entry dy y row_x0 row_x1 orient
            set row_insts {}
            foreach other [$block getInsts] {
                set o [$other getBBox]
                if {$other ne $best && [$o yMax] > $y && [$o yMin] < $y + $height} { lappend row_insts $other }
            }
            for {set k [expr {$dy == 0 ? 1 : 0}]} {$k <= 20000 / $step && $target eq ""} {incr k} {
                foreach x [list [expr {$old_x - $k * $step}] [expr {$old_x + $k * $step}]] {
                    if {$x < $row_x0 || $x + $width > $row_x1 || [under_strap $best $x $spans]} continue
                    set free 1
                    set fills {}
                    foreach other $row_insts {
                        set o [$other getBBox]
                        if {[$o xMax] <= $x || [$o xMin] >= $x + $width} continue
                        if {[[$other getMaster] getName] ni $::tech(fill)} {
                            set free 0
                            break
                        }
                        lappend fills $other
                    }
                    if {$free} { set target [list $x $y $orient $fills]; break }
                }
            }
            if {$target ne ""} break
        }
        if {$target eq ""} {
            error "eco: no free place off the straps for [$best getName] within 20 um and 4 rows"
        }
        lassign $target x y orient fills
        foreach fill $fills { odb::dbInst_destroy $fill }
        foreach iterm [$best getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        set status [$best getPlacementStatus]
        $best setPlacementStatus PLACED
        $best setOrient $orient
        $best setLocation $x $y
        # Wires of other nets whose pins span the new place go too: some cross it on M1 to M3 and would short the
        # cell's pins (two shorts when only the cell's own nets were rerouted)
        set place [$best getBBox]
        set px0 [expr {[$place xMin] - 500}]
        set px1 [expr {[$place xMax] + 500}]
        set py0 [expr {[$place yMin] - 500}]
        set py1 [expr {[$place yMax] + 500}]
        set crossing 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            set nx0 1e12; set ny0 1e12; set nx1 -1e12; set ny1 -1e12
            foreach iterm [$net getITerms] {
                set b [[$iterm getInst] getBBox]
                set nx0 [expr {min($nx0, [$b xMin])}]; set nx1 [expr {max($nx1, [$b xMax])}]
                set ny0 [expr {min($ny0, [$b yMin])}]; set ny1 [expr {max($ny1, [$b yMax])}]
            }
            foreach bterm [$net getBTerms] {
                set b [$bterm getBBox]
                set nx0 [expr {min($nx0, [$b xMin])}]; set nx1 [expr {max($nx1, [$b xMax])}]
                set ny0 [expr {min($ny0, [$b yMin])}]; set ny1 [expr {max($ny1, [$b yMax])}]
            }
            if {$nx1 <= $px0 || $nx0 >= $px1 || $ny1 <= $py0 || $ny0 >= $py1} continue
            odb::dbWire_destroy [$net getWire]
            incr crossing
        }
        $best setPlacementStatus $status
        lappend moved $best
        puts "eco: [$best getName] moved from ($old_x, $old_y) to ($x, $y) $orient off the supply straps ([llength $fills] fill cells out, wires of $crossing crossing nets destroyed), marker at ($mx, $my)"
    }
    # Close the rows again here, so that the ECO's own count of fill taken out and put back stays its own
    if {[llength $moved]} {
        filler_placement -prefix ECO_MOVE_FILL_ $::tech(fill)
    }
}

# Move each new or resized cell to a place that holds only fill or nothing, inside the fence that holds it
# The stage locks every unchanged cell while it legalizes the new ones, so a new cell fits only where fill or empty
# sites leave room for it. In a trial of this ECO on the RC table of flow commit 5cc58c4, the clock split put leaf
# buffers into the west strip, whose fences are about 80% full; the legalizer found no room for one in the register
# block's fence, and its pass over that fence's cells then tried to move the locked ones and stopped (DPL-0017 on
# u_regs/_4566_). Each cell here takes the nearest such place within 20 rows, in the fence whose box holds its
# centre (outside every fence and hardened block with its halo where none does), with its pins clear of the M7
# straps. The library then takes the fill there out and legalizes.
proc eco_fit_cells {args} {
    set block [ord::get_db_block]
    set spans [strap_spans]
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    set halo [expr {round($::setup(macro_halo_um) * [$block getDbUnitsPerMicron])}]
    set fit [dict create]
    foreach inst $args { dict set fit $inst 1 }

    # Rows by their lower edge
    set rows [dict create]
    set height 0
    set base ""
    foreach row [$block getRows] {
        set r [$row getBBox]
        set height [$r dy]
        if {$base eq "" || [$r yMin] < $base} { set base [$r yMin] }
        dict lappend rows [$r yMin] [list [$r xMin] [$r xMax] [$row getOrient]]
    }
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Taken spans of each row: every placed cell but fill and the cells to fit; blocks with their halo
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $fit $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set master [$inst getMaster]
        if {[$master getName] in $::tech(fill)} continue
        set b [$inst getBBox]
        lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
        if {[$master isBlock]} {
            lassign [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] x0 y0 x1 y1
        }
        set first [expr {int(floor(($y0 - $base) / double($height)))}]
        set last [expr {int(ceil(($y1 - $base) / double($height))) - 1}]
        for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
            set y [expr {$base + $k * $height}]
            if {[dict exists $rows $y]} { dict lappend taken $y [list $x0 $x1] }
        }
    }

    set fitted 0
    foreach inst $args {
        set b [$inst getBBox]
        if {[$b getDY] != $height} {
            puts "eco: [$inst getName] spans more than one row and is left to the legalizer"
            continue
        }
        set width [$b getDX]
        set old_x [$b xMin]
        set old_y [expr {$base + round(([$b yMin] - $base) / double($height)) * $height}]
        set cx [expr {([$b xMin] + [$b xMax]) / 2}]
        set cy [expr {([$b yMin] + [$b yMax]) / 2}]
        set fence ""
        foreach entry $fences {
            lassign $entry region fx0 fy0 fx1 fy1
            if {$cx >= $fx0 && $cx < $fx1 && $cy >= $fy0 && $cy < $fy1} { set fence $region }
        }

        set best ""
        set best_cost 1e18
        for {set k 0} {$k <= 20 && $k * $height < $best_cost} {incr k} {
            foreach y [lsort -unique [list [expr {$old_y - $k * $height}] [expr {$old_y + $k * $height}]]] {
                if {![dict exists $rows $y]} continue
                set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
                foreach segment [dict get $rows $y] {
                    lassign $segment sx0 sx1 orient
                    # The stretches of the row that the cell may use
                    set allowed {}
                    foreach entry $fences {
                        lassign $entry region fx0 fy0 fx1 fy1
                        if {$fy0 > $y || $fy1 < $y + $height} continue
                        if {$region eq $fence} {
                            lappend allowed [list [expr {max($sx0, $fx0)}] [expr {min($sx1, $fx1)}]]
                        } elseif {$fence eq ""} {
                            lappend busy [list $fx0 $fx1]
                        }
                    }
                    if {$fence eq ""} { set allowed [list [list $sx0 $sx1]] }
                    foreach stretch $allowed {
                        lassign $stretch a end
                        # Free runs of the stretch
                        set runs {}
                        foreach span [lsort -integer -index 0 $busy] {
                            lassign $span t0 t1
                            if {$t1 <= $a || $t0 >= $end} continue
                            if {$t0 > $a} { lappend runs [list $a $t0] }
                            set a [expr {max($a, $t1)}]
                        }
                        if {$a < $end} { lappend runs [list $a $end] }
                        foreach run $runs {
                            lassign $run r0 r1
                            if {$r1 - $r0 < $width} continue
                            # Sites on the row's grid, nearest the old place first, pins off the straps
                            set low [expr {$sx0 + int(ceil(($r0 - $sx0) / double($step))) * $step}]
                            set high [expr {$sx0 + int(floor(($r1 - $width - $sx0) / double($step))) * $step}]
                            if {$high < $low} continue
                            set x [expr {min(max($old_x, $low), $high)}]
                            set x [expr {$sx0 + int(round(($x - $sx0) / double($step))) * $step}]
                            set x [expr {min(max($x, $low), $high)}]
                            for {set j 0} {$j <= ($high - $low) / $step} {incr j} {
                                set found ""
                                foreach candidate [list [expr {$x - $j * $step}] [expr {$x + $j * $step}]] {
                                    if {$candidate < $low || $candidate > $high} continue
                                    if {![under_strap $inst $candidate $spans]} { set found $candidate; break }
                                }
                                if {$found ne ""} break
                                if {$x - $j * $step < $low && $x + $j * $step > $high} break
                            }
                            if {$found eq ""} continue
                            set cost [expr {abs($found - $old_x) + abs($y - $old_y)}]
                            if {$cost < $best_cost} {
                                set best [list $found $y $orient]
                                set best_cost $cost
                            }
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            puts "eco: no place of fill or free sites within 20 rows for [$inst getName]; left to the legalizer"
            continue
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr fitted
        if {$best_cost > 0} {
            puts "eco: [$inst getName] fitted at ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}]),\
                [format %.3f [expr {$best_cost / double([$block getDbUnitsPerMicron])}]] um from its place"
        }
    }
    puts "eco: $fitted of [llength $args] cells fitted"
}

# Take the supply via stack out at a marker that a supply net takes part in
# The rails reach the M7 straps through a via stack at every crossing, whose pads on M3 to M6 stand beside the cells'
# pins. The top's route on both modes ended with four markers, each between a signal and such a pad on M3 (a short
# to VDD at (29.30, 289.69), spacing to VSS at three others); moving the nearest cell off the strap and rerouting
# the 900 nets that crossed its new place left twelve new ones. The stack at the marker goes instead (its vias and
# its M3 to M6 pads within 0.3 um); the rail keeps the stacks at every other strap it crosses, 8.64 um apart.
proc clear_supply_vias {report left} {
    set block [ord::get_db_block]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set kept [open $left w]
    set cleared 0
    set supply_markers 0
    foreach {entry sources x0 y0 x1 y1} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)[^\n]*\n} $text] {
        set supplies {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { lappend supplies $net }
        }
        set wx0 [expr {round($x0 * 1000) - 300}]
        set wy0 [expr {round($y0 * 1000) - 300}]
        set wx1 [expr {round($x1 * 1000) + 300}]
        set wy1 [expr {round($y1 * 1000) + 300}]
        set mx [expr {round(($x0 + $x1) * 500)}]
        set my [expr {round(($y0 + $y1) * 500)}]
        set done 0
        foreach net $supplies {
            # The rail under the marker must keep another stack: a rail segment with one stack alone (the east
            # edge's, 452.8 to 462.0 um) floated without it (PSM-0069 on VSS in the third try)
            set rail ""
            set stacks {}
            set remove {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        if {$via eq "NULL"} continue
                        set bottom [[$via getBottomLayer] getName]
                        if {$bottom eq "M2"} { lappend stacks $box }
                        if {$bottom ni {M2 M3 M4 M5 M6}} continue
                    } elseif {[[$box getTechLayer] getName] eq "M2"} {
                        if {[$box yMin] <= $my + 300 && [$box yMax] >= $my - 300 && [$box xMin] <= $mx && [$box xMax] >= $mx} {
                            set rail $box
                        }
                        continue
                    } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
                        continue
                    }
                    if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
                    lappend remove $box
                }
            }
            set others 0
            if {$rail ne ""} {
                foreach box $stacks {
                    if {[$box yMax] < [$rail yMin] || [$box yMin] > [$rail yMax]} continue
                    if {[$box xMax] < [$rail xMin] || [$box xMin] > [$rail xMax]} continue
                    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1} continue
                    incr others
                }
            }
            if {!$others} {
                puts "eco: the supply via stack of [$net getName] at marker ([format %.3f $x0], [format %.3f $y0]) is its rail's only one, kept"
                continue
            }
            if {![llength $remove]} {
                puts "eco: no supply shape of [$net getName] at marker ([format %.3f $x0], [format %.3f $y0])"
                continue
            }
            foreach box $remove {
                odb::dbSBox_destroy $box
                incr cleared
            }
            set done 1
            puts "eco: supply via stack of [$net getName] taken out at marker ([format %.3f $x0], [format %.3f $y0]), $others other stacks on its rail"
        }
        if {$done} {
            incr supply_markers
        } else {
            puts -nonewline $kept $entry
        }
    }
    close $kept
    puts "eco: $cleared supply shapes taken out at $supply_markers markers"
    return $supply_markers
}

# Split the long nets whose pins stand over a slew limit on extraction
# Slew is read on the extracted parasitics in every scene. A long hop that the detailed route took along the channel
# between the partition rows on M2 can read far more than global routing estimated: the scan hop from
# u_collector/u_buffer_b.head[60] to u_distributor/end_even[12] ran 108 um from wire11717 (BUFx24) to wire7555 at
# 350.6 ps against 320 ps, its one pin over the limit in the top's sign-off at flow commit 2fb9194. Each such net
# gets a repeater halfway between its driver and the centre of its loads, moved off any hardened block to its
# nearest side, where the fill makes way for it. Its old wires go, and global routing gives both halves guides.
proc slew_scenes_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach scene $::eco_scenes {
        set scene_object [sta::find_scene $scene]
        set worst [expr {max($worst, [$vertex slew_scenes_string rise $scene_object max 0 2], \
            [$vertex slew_scenes_string fall $scene_object max 0 2])}]
    }
    return $worst
}
proc repair_slow_nets {limit_ps min_length_um cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow {}
    foreach sta_net [get_nets *] {
        set net [sta::sta_to_db_net $sta_net]
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $min_length_um * $dbu} continue
        # Only the standard cells' pins carry the limit; a net with a port or a partition pin is left as it is
        if {[llength [$net getBTerms]]} continue
        set worst 0.0
        set cells_only 1
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set cells_only 0; break }
        }
        if {!$cells_only} continue
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set worst [expr {max($worst, [slew_scenes_ps $pin])}]
        }
        if {$worst > $limit_ps} { lappend slow [list $net $worst] }
    }
    puts "eco: [llength $slow] long nets with a pin over $limit_ps ps"
    split_nets $slow $cell ps
}

# Put a repeater halfway between each net's driver and the centre of its loads
# entries holds {net figure}; the figure, in the unit given, goes into the log.
proc split_nets {entries cell unit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set placed {}
    foreach entry $entries {
        lassign $entry net worst
        set name [$net getName]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} {
            error "eco: net $name has no cell driver or no load to split"
        }
        lassign [$driver getAvgXY] found dx dy
        set lx 0.0
        set ly 0.0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set lx [expr {$lx + $x / double([llength $loads])}]
            set ly [expr {$ly + $y / double([llength $loads])}]
        }
        lassign [outside_blocks [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] x y
        set load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        insert_buffer -load_pins $load_pins -buffer_cell $cell -buffer_name eco_slew -net_name eco_slew_net \
            -location [list $x $y]
        set buffer [[[lindex $loads 0] getNet] getFirstOutput]
        if {$buffer eq "NULL"} { error "eco: no repeater found on $name" }
        set buffer [$buffer getInst]
        lappend placed $buffer
        puts "eco: [$buffer getName] ($cell) splits $name ([format %.1f $worst] $unit) at ([format %.2f $x], [format %.2f $y])"
    }
    if {![llength $placed]} return

    # Make room, legalize the repeaters alone and fill the rows again
    place_new_cells $placed ECO_SLEW_FILL_
    foreach buffer $placed {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}

# Split the long wires of the paths under a setup margin on extraction
# Global routing estimated the top at -1.7 ps; extracted, it read -63.2 ps (func, SS) at the top of flow commit
# 83166a5: the scan inputs into u_part3 and u_part7 and a geometry register ran through repeaters 90 um apart along
# the channel between the third and fourth columns on M3, and between the partition rows on M2. Each net on such a
# path whose wire takes more than min_wire_ps (the arrival at the load pin less that at the driver pin, in any scene)
# and whose pins span more than min_length_um, with a cell as its driver, gets a repeater halfway along it. The new
# wires are extracted only after routing.
proc split_setup_nets {margin_ps min_wire_ps min_length_um cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The path's pins reach back through the launch clock's tree, whose wires stay as they are
    set clock_pins {}
    foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk_core clk_reg}} {
                dict set clock_pins [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    set found {}
    set ends 0
    # Path ends die at the next timing query, so the pins' names are kept first. Each mode is searched as the
    # current one.
    set paths {}
    in_each_mode {
        foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
            lappend paths [lmap pin [[$end path] pins] { get_full_name $pin }]
        }
    }
    foreach names $paths {
        incr ends
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            if {[dict exists $clock_pins [lindex $names $index]]} break
            set load [get_pins -quiet [lindex $names $index]]
            set driver [get_pins -quiet [lindex $names $index+1]]
            if {$load eq "" || $driver eq ""} continue
            if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} continue
            set wire_ps [expr {max([get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise], \
                [get_property $load arrival_max_fall] - [get_property $driver arrival_max_fall])}]
            if {$wire_ps < $min_wire_ps} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getNonDefaultRule] ne "NULL"} continue
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] < $min_length_um * $dbu} continue
            if {![dict exists $found $net] || [dict get $found $net] < $wire_ps} { dict set found $net $wire_ps }
        }
    }
    set entries {}
    dict for {net wire_ps} $found { lappend entries [list $net $wire_ps] }
    puts "eco: $ends setup endpoints under $margin_ps ps, [llength $entries] nets with over $min_wire_ps ps of wire on their paths"
    split_nets $entries $cell "ps of wire"
}

# Size the cells of paths under the setup margin on extraction
# Sizing and threshold swaps keep every net, so the extracted parasitics stay valid for the nets that they time;
# no buffer is added or removed and no gate cloned. The resized cells are legalized alone, and their nets' wires
# go, so that the route connects them again.
proc repair_setup_by_sizing {margin_ps} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before $inst [[$inst getMaster] getName] }
    repair_timing -setup -setup_margin $margin_ps -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_pin_swap -max_passes 50
    set resized {}
    dict for {inst master} $before {
        if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
    }
    puts "eco: $margin_ps ps setup margin: [llength $resized] cells resized"
    if {![llength $resized]} return
    set growth 0
    foreach inst $resized {
        set old [[ord::get_db] findMaster [dict get $before $inst]]
        set growth [expr {$growth + ([[$inst getMaster] getWidth] - [$old getWidth]) * [$old getHeight]}]
    }
    lassign [place_new_cells $resized ECO_SIZE_FILL_] removed_area refilled_area
    if {$removed_area != $refilled_area + $growth} {
        error "eco: the fill does not close the rows again after sizing"
    }
    set destroyed 0
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets of resized cells destroyed"
}

# Put the register behind a port's output buffer beside that buffer
# proj_ready leaves from a register of its own, the kit's one flop with an asynchronous set or clear (DFFASRHQNx1,
# with QN alone), through the port's output buffer. Global placement put the register 12 um from the buffer among
# the distributor's logic, with the inverter of its hold feedback between them (flow commit 729c837): its QN net read
# 4.5 fF on extraction and 96.6 ps from clock to output, and the port missed setup by 13.1 ps at SS. The register
# and the other cells on its QN net move to the nearest places of fill or free sites to the buffer, inside their
# fence, and are legalized alone; their nets lose their wires, and global routing gives them new guides.
proc place_port_registers {ports} {
    set block [ord::get_db_block]
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "eco: no port $port" }
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq ""} { error "eco: no cell drives port $port" }
        set register ""
        set net ""
        foreach iterm [$buffer getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
                    set register [$other getInst]
                    set net [$iterm getNet]
                }
            }
        }
        if {$register eq ""} { error "eco: no register drives [$buffer getName], the buffer of port $port" }
        set cells [list $register]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $buffer && $inst ni $cells} { lappend cells $inst }
        }
        set spread 0
        foreach inst $cells {
            set box [$inst getBBox]
            set spread [expr {max($spread, abs([$box xMin] - [[$buffer getBBox] xMin]) + abs([$box yMin] - [[$buffer getBBox] yMin]))}]
        }
        set destroyed 0
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set cell_net [$iterm getNet]
                if {$cell_net eq "NULL" || [$cell_net isSpecial] || [$cell_net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$cell_net getWire]
                incr destroyed
            }
        }
        lassign [$buffer getLocation] x y
        foreach inst $cells {
            $inst setLocation $x $y
        }
        place_new_cells $cells ECO_PORT_FILL_
        set reach 0
        foreach inst $cells {
            set box [$inst getBBox]
            set reach [expr {max($reach, abs([$box xMin] - [[$buffer getBBox] xMin]) + abs([$box yMin] - [[$buffer getBBox] yMin]))}]
        }
        puts "eco: $port: [join [lmap inst $cells { $inst getName }] {, }] moved beside [$buffer getName],\
            within [format %.3f [expr {$reach / 1000.0}]] um of it against [format %.3f [expr {$spread / 1000.0}]] um;\
            wires of $destroyed nets destroyed"
    }
}

# Clear the router's markers, split the slow long nets and the long wires of paths under the setup margin, once
# incremental global routing has started
# Markers whose stack stays, and those without a supply net, move their cell instead. Sign-off's slew limit is
# 320 ps; the new wires are extracted only after routing. Sizing keeps 15 ps: after the route from the guides, the
# two endpoints that sizing left at 5 ps read -5.4 and -2.2 ps (u_distributor/centre_plus[27] and [29], the top's ECO
# at flow commit 875c1da, -1.8 ps before it), since every wire is routed again.
proc eco_after_start {} {
    clear_supply_vias $::env(LEVEL_DIR)/reports/route_drc.rpt $::env(LEVEL_DIR)/reports/route_drc_left.rpt
    move_marker_cells $::env(LEVEL_DIR)/reports/route_drc_left.rpt
    place_port_registers proj_ready
    repair_slow_nets 290 40 BUFx16f_ASAP7_75t_L
    split_setup_nets 10 30 40 BUFx16f_ASAP7_75t_L
    repair_setup_by_sizing 15
}

# Take the marker nets' wires off before global routing gives the changed nets their guides
# The nets keep the guides of the global-route stage, which the ECO keeps on every net without wires, so the
# detailed route connects them again among the changed nets.
proc eco_before_end {} {
    foreach net [marker_nets $::env(LEVEL_DIR)/reports/route_drc.rpt] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: wires of [$net getName] destroyed, a marker net of the detailed route"
    }
}

# Time both sign-off modes at the three corners (modes.tcl); the library stage reads the functional mode alone
proc eco_load {odb} {
    source $::env(FLOW_DIR)/wfbp_top/modes.tcl
    set ::clock_tree_built 1
    load_modes $odb {SS TT FF}
    set ::eco_scenes {}
    foreach mode {func shift} {
        foreach corner {SS TT FF} { lappend ::eco_scenes [mode_scene $mode $corner] }
    }
}
proc eco_constraints {} {
    # load_modes read them, with the tree built
}

# Split every slow clock leaf instead of upsizing its driver
# The library stage upsizes a leaf driver that is not yet the largest clock buffer, and splits the leaf only at the
# largest. The top's slow leaves are long, not weak: the tree builder gave clknet_leaf_93 of clock_west_3 20 loads
# over 99.9 um (16 register-block flops at y 78 to 87 um, 4 distributor flops at 177 um), and its 4 far pins read
# 81.0 ps at TT with the driver upsized to BUFx12f (the top's ECO at flow commit af0c366's first try). Without
# upsizing, each slow leaf's far pins get a leaf buffer of their own beside them.
set eco(upsize_clock_leaves) 0

# Route every signal net again from its guides
# With the changed nets' guides alone, the router stopped on DRT-1231 at the scan-enable pin of an untouched flop
# (u_distributor/centre_plus[2]), and a second detailed route in the same session after it crashed (signal 11,
# flow commit 83166a5). From the guides, the partition's ECO routed through its first passes without it. Routing the
# changed nets alone among the routed wires with every guide kept stopped on DRT-1231 as well on the 16.416 um strip,
# and after four nets' wires went, left 26 markers (flow commit 00a3424).
set eco(full_route) 1
# Every net keeps its guides for that route.
set eco(clear_guides) 0

# Take the supply via stack out at a marker that the route from the guides leaves
# On the 16.416 um strip the route from the guides left one M3 spacing marker between the scan-enable net of the
# distributor's sample registers (net5045) and the VSS via stack at (2.664, 173.357) um after its 40th and last pass
# (flow commit 51d5842), where the detailed route before the ECO had none: the router does not move a supply's
# shapes. As at the start of the ECO, the stack goes where its rail keeps another one, and the markers cleared so
# are counted.
proc eco_after_route {report} {
    return [clear_supply_vias $report $::env(LEVEL_DIR)/reports/eco_drc_left.rpt]
}
# Give that route up to 40 passes
# With the M7 keep-out at the partitions' pin edges (flow commit 875c1da), the route from the guides came down from
# 16 markers at its 17th pass to 11, 4 and 1 at its 20th, the stage's former last, and stopped with one M3 spacing
# marker between a scan-enable wire and the VSS via stack under the east strip's M7 strap. The router ends at the
# first pass without markers, so more passes cost nothing on a clean route.
set eco(route_end_iter) 40

# Hang each new leaf buffer on the leaf's parent net, as a sibling of the leaf
# Driven from the long leaf net, the far pins of clknet_leaf_93 came one buffer later than the rest and ended
# 62.0 ps after the mean arrival of the port registers at SS (u_distributor/sample_data[219] at 431.9 ps against
# 369.9 ps, four of 964 over the 50 ps limit, in the top's sign-off at flow commit af0c366). From the parent net
# they take the tree's own number of levels. The parent net's wires then go with the other changed nets.
# The slow pins of one leaf can lie far apart: the tree builder gave leaves of clock_west_3 loads in the register
# block (y 84 to 87 um) and in the distributor (y 200 to 212 um), and one buffer at their centre left them at 81.6 ps
# at TT (the top's ECO at flow commit 875c1da, 57 pins over 50 ps). The loads are therefore cut into groups no
# taller or wider than eco(clock_group_um), each with a leaf buffer of its own at its centre on the parent net.
set eco(clock_group_um) 25
proc eco_clock_split {name} {
    global tech
    set buffer [get_cells $name]
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set leaf_net [get_nets -of_objects $input]
    set leaf_cell [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    set parent [get_nets -of_objects [get_pins -of_objects $leaf_cell -filter "direction == input"]]
    disconnect_pin $leaf_net $input
    connect_pin $parent $input
    lappend ::changed_nets [sta::sta_to_db_net $parent]
    puts "eco: [get_full_name $buffer] hangs on [get_full_name $parent], the parent of [get_full_name $leaf_net]"

    # Group the buffer's loads by position, sorted by y and then cut where a group would grow too tall or wide
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set limit $::eco(clock_group_um)
    set groups {}
    set group {}
    foreach load [lsort -real -index 2 $loads] {
        lassign $load pin x y
        if {[llength $group]} {
            set xs [concat [lmap item $group { lindex $item 1 }] $x]
            set ys [concat [lmap item $group { lindex $item 2 }] $y]
            if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $limit \
                    || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    lappend groups $group
    if {[llength $groups] == 1} return

    # The first group keeps the buffer, moved to its centre; each other group takes a new leaf buffer on the parent
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 1] / [llength $group]}]
            set y [expr {$y + [lindex $item 2] / [llength $group]}]
        }
        if {$index == 0} {
            [sta::sta_to_db_inst $buffer] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            puts "eco: [get_full_name $buffer] keeps [llength $group] loads and moves to ($x, $y)"
        } else {
            set pins [lmap item $group { lindex $item 0 }]
            insert_buffer -load_pins $pins -buffer_cell $tech(clock_leaf) -buffer_name eco_clock_group \
                -net_name eco_clock_group_net -location [list $x $y]
            set new [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
                -filter "direction == output"]]
            set new_input [get_pins -of_objects $new -filter "direction == input"]
            disconnect_pin [get_nets -of_objects $new_input] $new_input
            connect_pin $parent $new_input
            lappend ::new_cells [sta::sta_to_db_inst $new]
            lappend ::changed_nets [sta::sta_to_db_net [get_nets -of_objects $output]]
            puts "eco: [get_full_name $new] ($tech(clock_leaf)) takes [llength $group] loads at ($x, $y) on [get_full_name $parent]"
        }
        incr index
    }
}

# Swap the logic cells of paths under the setup margin to SLVT on the routed extraction
# ASAP7's threshold flavours share one footprint and one pin layout, so a swap keeps every wire and needs no route;
# the extracted parasitics stay valid. Registers keep their flavour, so that no launch gets earlier for hold. With
# the clock groups of eco_clock_split, sign-off of the top's ECO at flow commit 875c1da and this file's sizing
# missed setup by 8.6 ps on u_geometry/row_position0[15] (from u_regs/u_core.configuration[127], whose leaf the
# groups slowed) and by 2.7 ps on u_part7/scan_in[0], after the route from the guides. The ECO's own reading of a
# port path differs from sign-off's by up to 10 ps, since its reference register for the port budgets was chosen
# before the ECO, hence the margin.
proc swap_setup_paths_to_slvt {margin_ps rounds} {
    set db [ord::get_db]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths {}
        in_each_mode {
            foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin_ps] {
                lappend paths [lmap pin [[$end path] pins] { get_full_name $pin }]
            }
        }
        set swaps {}
        foreach names $paths {
            foreach name $names {
                set pin [get_pins -quiet $name]
                if {$pin eq ""} continue
                set cell [get_cells -of_objects $pin]
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
                if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast]} continue
                if {[$db findMaster $fast] eq "NULL"} continue
                dict set swaps [get_full_name $cell] $fast
            }
        }
        puts "eco: SLVT round $round: [llength $paths] setup paths under $margin_ps ps, [dict size $swaps] cells to swap"
        if {![dict size $swaps]} break
        dict for {name fast} $swaps {
            replace_cell [get_cells $name] $fast
        }
        incr total [dict size $swaps]
    }
    puts "eco: $total cells swapped to SLVT; setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Give a net that bears a port's name without being that port's net a name of its own
# The output buffer that the floorplan puts at a port takes the port onto a new net and leaves the old one, named
# after the port, on the driver. Where synthesis drove the port straight from a register, as it does proj_ready from
# its port register, the written netlist then gave that register's net the port's own name: the routed top of flow
# commit aca5bd1 read 'BUFx6f_ASAP7_75t_SL output_proj_ready (.A(proj_ready), .Y(output_proj_ready_net))' with
# 'assign proj_ready = output_proj_ready_net', a loop through the buffer, and sign-off's gate-level bench did not
# build ('Wire inputs its own output'). Each such net takes the port's name with '_driver'.
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq [$bterm getNet]} continue
        set base "[string map {[ _ ] _} $name]_driver"
        set new $base
        set k 0
        while {[$block findNet $new] ne "NULL"} { set new "${base}_[incr k]" }
        $net rename $new
        puts "eco: net $name, not the net of port $name, renamed $new"
        incr renamed
    }
    puts "eco: $renamed nets renamed off port names"
}


# Swap the setup paths' logic to SLVT, then report slew over the limit in each mode on the final extraction,
# before the stage is written
proc eco_before_write {} {
    swap_setup_paths_to_slvt 15 3
    rename_port_named_nets
    in_each_mode {
        puts "eco: slew in [sta::cmd_mode_name] on the routed extraction"
        report_check_types -max_slew -violators
    }
}

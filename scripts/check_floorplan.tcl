# Floorplan and scan check

# Read settings and the database
set level $::env(LEVEL)
set database $::env(FLOORPLAN_DB)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
puts "check_floorplan: $level from $database"
foreach lef [concat $tech(lef) $tech(macro_lef) $setup(block_lef)] { read_lef $lef }
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

# Print one item
proc item {name ok text} {
    if {$ok} {
        puts "check_floorplan: PASS $name: $text"
    } else {
        puts "check_floorplan: FAIL $name: $text"
        incr ::failed
    }
}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# Check utilization, macros counted
# The die is sized for the finished design. Before routing, the cell area is grown by the flow's stated factor for
# the tree, hold buffers and later repair, so a placement whose cells outgrow the sizing fails here.
set cells 0.0
set macro_used 0.0
set macros {}
set routed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_used [expr {$macro_used + $area}]
        lappend macros $inst
    } else {
        set cells [expr {$cells + $area}]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cells + $macro_used) / $core_area}]
if {$level eq "wfbp_part"} {
    set target [expr {100.0 * $setup(utilization)}]
    if {$routed} {
        item utilization [expr {abs($utilization - $target) <= 1.0}] \
            "[format %.1f $utilization]% routed against [format %.0f $target] +-1%"
    } else {
        set projected [expr {100.0 * ($cells * $setup(final_growth) + $macro_used) / $core_area}]
        item utilization [expr {abs($projected - $target) <= 1.0}] \
            "[format %.1f $utilization]% now, [format %.1f $projected]% with the stated growth of $setup(final_growth), against [format %.0f $target] +-1%"
    }
}

# Check the outline
set ratio [expr {double([$die dy]) / [$die dx]}]
if {$level eq "wfbp_part"} {
    item outline [expr {abs($ratio - 2.0) < 0.005}] "[um [$die dx]] x [um [$die dy]] um, H/W [format %.4f $ratio] against 2"
} else {
    item outline [expr {[$die dx] <= 510 * $dbu && [$die dy] <= 480 * $dbu}] "[um [$die dx]] x [um [$die dy]] um"
}

# Check keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($setup(macro_halo_um) * $dbu) - 1}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    set rows 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $ux && $lx < [$rbox xMax] && [$rbox yMin] < $uy && $ly < [$rbox yMax]} { incr rows }
    }
    if {$rows} {
        puts "check_floorplan: $rows rows inside the halo of [$macro getName]"
        incr intruders $rows
    }
}
item keepouts [expr {[llength $macros] > 0 && $intruders == 0}] "[llength $macros] macros, $intruders rows inside a [um [expr {$halo + 1}]] um halo"

# Check pin sides by prefix
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return none
}
if {$level eq "wfbp_part"} {
    set sides {
        {^clk_core$} north {^rst_core_n$} north {^scan_} north
        {^(chain_in_|res_in_|stat_out_)} west {^(chain_out_|res_out_|stat_in_)} east
    }
} else {
    set sides {{^proj_} west {^vox_} east {^(clk_|rst_|reg_|scan_)} south}
}
set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set want none
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} { set want $side; break }
    }
    set have [edge_of $bterm]
    if {$have ne $want || $want eq "none"} {
        puts "check_floorplan: pin $name on $have, expected $want"
        incr wrong
    }
}
item pin_sides [expr {$signal_pins > 0 && $wrong == 0}] "$signal_pins pins, $wrong on a wrong side"

# Check the clock pin at the centre of its edge
set clock_bterm [$block findBTerm clk_core]
set centre_off -1
if {$clock_bterm ne "NULL"} {
    set box [$clock_bterm getBBox]
    set centre_off [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
}
item clock_pin [expr {$centre_off >= 0 && $centre_off <= 2 * $dbu}] "clk_core [um $centre_off] um from the edge centre"

# Check macro orientation and column
# The kit's SRAM has its pins on its west edge, so R0 faces west and MY faces east. One lane: window banks on the west
# edge facing east, voxel banks on the east edge facing west. Two lanes: the second lane's window banks on the east
# edge, and the voxel banks back to back in the centre, each pair facing its lane.
if {$level eq "wfbp_part"} {
    set lanes 0
    foreach macro $macros {
        if {[regexp {u_window_bank0\W} [$macro getName]]} { incr lanes }
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set site [expr {0.054 * $dbu}]
    set bad 0
    foreach macro $macros {
        set name [string map {\\ ""} [$macro getName]]
        set box [$macro getBBox]
        set orient [$macro getOrient]
        set west [expr {[$box xMin] == [$core xMin]}]
        set east [expr {[$core xMax] - [$box xMax] < $site}]
        set want ""
        set column 0
        if {[regexp {^lane\[0\]\W.*u_window_bank} $name]} {
            set want MY
            set column $west
        } elseif {[regexp {^lane\[1\]\W.*u_window_bank} $name] && $lanes == 2} {
            set want R0
            set column $east
        } elseif {[regexp {^lane\[0\]\W.*u_sum_bank} $name] && $lanes == 1} {
            set want R0
            set column $east
        } elseif {[regexp {^lane\[0\]\W.*u_sum_bank} $name] && $lanes == 2} {
            set want R0
            set column [expr {abs([$box xMax] - $middle) < 0.2 * $dbu}]
        } elseif {[regexp {^lane\[1\]\W.*u_sum_bank} $name] && $lanes == 2} {
            set want MY
            set column [expr {abs([$box xMin] - $middle) < 0.2 * $dbu}]
        }
        if {$orient ne $want || !$column} {
            puts "check_floorplan: macro $name is $orient at x [um [$box xMin]], expected $want in its column"
            incr bad
        }
    }
    item macros [expr {$lanes >= 1 && $lanes <= 2 && [llength $macros] == 6 * $lanes && $bad == 0}] \
        "[llength $macros] SRAMs for $lanes lanes, $bad misplaced or misturned"
} else {
    set bad 0
    foreach macro $macros {
        set box [$macro getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2}]
        set want [expr {$north ? "MX" : "R0"}]
        if {[$macro getOrient] ne $want} {
            puts "check_floorplan: partition [$macro getName] is [$macro getOrient], expected $want"
            incr bad
        }
    }
    item partitions [expr {[llength $macros] == 8 && $bad == 0}] "[llength $macros] partitions, $bad misturned"
}

# Check pin widths against the kit's width tables
# A pin is drawn across its layer's direction at a width that the layer's width table allows (M5: 0.024 or 0.120 um
# and up); a pin of another width is a width error in itself and can leave its neighbour with no access point.
proc width_tables {lef} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set tables [dict create]
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^LAYER (\S+)\s*$} $line -> layer]} {
            set name $layer
        } elseif {[regexp {^END } $line]} {
            set name ""
        } elseif {$name ne "" && [regexp {WIDTHTABLE ([0-9. ]+) ;} $line -> widths]} {
            dict set tables $name $widths
        }
    }
    if {[dict size $tables] == 0} {
        error "check_floorplan: no width table in $lef"
    }
    return $tables
}
set tables [width_tables [lindex $tech(lef) 0]]
set pins_checked 0
set bad_width 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            set across [expr {[$layer getDirection] eq "VERTICAL" ? [$box getDX] : [$box getDY]}]
            if {![dict exists $tables $name]} {
                error "check_floorplan: pin [$bterm getName] on $name, which has no width table"
            }
            set allowed 0
            foreach width [dict get $tables $name] {
                if {round($width * $dbu) == $across} { set allowed 1 }
            }
            incr pins_checked
            if {!$allowed} {
                incr bad_width
                if {$bad_width <= 5} {
                    puts "check_floorplan: pin [$bterm getName] is [um $across] um wide on $name, not in its width table"
                }
            }
        }
    }
}
item pin_widths [expr {$pins_checked > 0 && $bad_width == 0}] "$pins_checked pin shapes, $bad_width at a width outside the layer's table"

# Check routing layers: the flow's setting, pins and any wires
set top_layer [lindex $tech(signal_layers,$level) 1]
set limit [expr {$level eq "wfbp_part" ? "M6" : "M7"}]
set tech_db [ord::get_db_tech]
set limit_number [[$tech_db findLayer $limit] getRoutingLevel]
set high 0
if {[[$tech_db findLayer $top_layer] getRoutingLevel] > $limit_number} { incr high }
if {[[$tech_db findLayer [lindex $tech(clock_layers,$level) 1]] getRoutingLevel] > $limit_number} { incr high }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_number} { incr high }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $limit_number} { incr high; break }
    }
}
item layers [expr {$high == 0}] "signals up to $top_layer, clock up to [lindex $tech(clock_layers,$level) 1], limit $limit, $high above it"

# Check scan chains
# Each chain is followed from its scan_in port through SI pins to its scan_out port, across the buffers and inverters
# that repair puts on the way, and compared with the order that the flow wrote for the shift simulation.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master]} {
        set keep 0
        foreach pattern $setup(scan_keep) {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { set keep 1 }
        }
        if {!$keep} { incr plain_flops }
    }
}
if {$scan_flops == 0} {
    item scan_chains 0 "did not run: no scan flops in the database ($plain_flops plain flops)"
} else {
    set chains 0
    set lengths {}
    set broken 0
    set traced {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        set seen {}
        while {1} {
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[llength $flops] == 1 && [llength $ports] == 0} {
                set inst [lindex $flops 0 1]
                if {[dict exists $seen [$inst getId]]} break
                dict set seen [$inst getId] 1
                lappend traced "$chain $length [string map {\\ ""} [$inst getName]]"
                incr length
                set net [[$inst findITerm QN] getNet]
                continue
            }
            if {[llength $flops] == 0 && [llength $ports] == 1} { set end [lindex $ports 0 1] }
            break
        }
        if {$end ne "scan_out\[$chain\]" || $length == 0} {
            puts "check_floorplan: chain $chain ends after $length flops at '$end'"
            incr broken
        }
        incr chains
        lappend lengths $length
    }
    set covered [tcl::mathop::+ 0 {*}$lengths]
    set longest [tcl::mathfunc::max 0 {*}$lengths]

    # Compare with the order written at the stitching that the database comes from
    set same ""
    foreach order_file [glob -nocomplain [file dirname $database]/reports/scan_chains_*.txt] {
        set handle [open $order_file]
        set written {}
        foreach line [split [string trim [read $handle]] "\n"] {
            if {![string match #* $line]} { lappend written $line }
        }
        close $handle
        if {$written eq $traced} { set same [file tail $order_file] }
    }
    if {$same eq ""} { puts "check_floorplan: no scan_chains_*.txt beside the database matches the traced chains" }
    item scan_chains [expr {$chains == $setup(scan_chains) && $broken == 0 && $covered == $scan_flops && $plain_flops == 0 \
        && $longest <= $setup(scan_max_length) && $same ne ""}] \
        "$chains chains, lengths $lengths, $covered of $scan_flops scan flops, $plain_flops plain flops, $broken broken, order [expr {$same eq "" ? "written nowhere" : "as in $same"}]"
}

# Report the verdict
if {$failed} {
    puts "check_floorplan: FAIL ($failed items)"
    exit 1
}
puts "check_floorplan: PASS"

# wfbp_part clock tree

set block [ord::get_db_block]

# Route the tree on M5 and M6 at double spacing
# Double width is no legal width there: the kit's width tables allow 0.024 or 0.120 um on M5 and 0.032 or 0.160 um
# on M6, and wires of 0.048 and 0.064 um left over 5,000 markers (RECTONLY) after two passes of the router.
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064} -width {M5 0.024 M6 0.032}

# Take the SRAM clock pins off their gated clock nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers; hung on
# the register tree they stay within the partition's skew budget.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# Size up the clock gates
# The wrapper and synthesis use the smallest gate. Each gate on the clock root drives a whole lane's tree, and the
# smallest took 68 ps there.
set db [ord::get_db]
set clock_root [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $clock_root} {
        $inst swapMaster [$db findMaster $tech(clock_gate_root)]
    } else {
        $inst swapMaster [$db findMaster $tech(clock_gate_inner)]
    }
}

# Split the clock gates whose registers lie far apart
# Synthesis gates each enabled register as a whole, and a wide one, such as a queue entry, stands as a column
# across the block. Its tree then took three levels with long wires (70 ps in one stage). Each group of nearby
# registers gets a gate of its own at the group's centre, so its tree stays short and local.
proc split_groups {sinks size span least} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width <= $span && $height <= $span} { return [list $sinks] }
    if {[llength $sinks] < 2 * $least} { return [list $sinks] }
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span $least] \
        [split_groups [lrange $sorted $half end] $size $span $least]]
}

set split_span [expr {round($setup(clock_gate_split_um) * [$block getDbUnitsPerMicron])}]
set inner_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne $clock_root} {
        lappend inner_gates $inst
    }
}
set split_gates 0
foreach gate $inner_gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set groups [split_groups $sinks $setup(clock_gate_split_size) $split_span $setup(clock_gate_split_least)]
    set master [$gate getMaster]
    set index 0
    foreach group $groups {
        set x [expr {round(([tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 1}]] + [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 2}]] + [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 2}]]) / 2.0)}]
        if {$index == 0} {
            set inst $gate
        } else {
            set name "clock_gate_split_[incr split_gates]"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$inst findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
    if {[llength $groups] > 1} {
        puts "clock: [$gate getName] split in [llength $groups] for [llength $sinks] registers"
    }
}
puts "clock: $split_gates clock gates added"

# Build the tree
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $setup(cts_tree_buffer) -tree_buf $setup(cts_tree_buffer) \
    -sink_clustering_enable -sink_clustering_buffer $setup(cts_leaf_buffer) -sink_clustering_size $setup(cts_cluster_size) \
    -sink_clustering_max_diameter $setup(cts_cluster_diameter_um) -macro_clustering_size $setup(cts_gate_cluster_size) \
    -macro_clustering_max_diameter $setup(cts_gate_cluster_diameter_um) -apply_ndr none

# Move the root buffers to the clock pin
# The tree builder puts its root at the centre of the sinks, about 70 um from the pin, and the port's driver
# (BUFx4 in the constraints) then charged that wire at a 65 ps slew. At the pin, the root buffer drives it.
set pin_box [[$block findBTerm clk_core] getBBox]
set clock_root [[$block findBTerm clk_core] getNet]
foreach iterm [$clock_root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set x [expr {[$pin_box xCenter] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {min([$pin_box yCenter], [[$block getCoreArea] yMax] - [[$inst getMaster] getHeight])}]
    set y [expr {max($y, [[$block getCoreArea] yMin])}]
    $inst setLocation $x $y
    puts "clock: [$inst getName] moved to the clock pin"
}

# Find the leaf buffers below a gated clock net, with the nets that drive them
# Only buffers and inverters are followed, so a leaf never lies behind another clock gate. A leaf drives registers;
# the delay buffers that balance the tree are passed over.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend buffers $inst }
        }
        foreach inst $buffers {
            set loads NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set loads [$iterm getNet] }
            }

            # Skip the tree builder's dummy loads, whose outputs drive nothing
            if {$loads eq "NULL"} continue
            set deeper 0
            set registers 0
            foreach iterm [$loads getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} { set deeper 1 }
                if {[regexp {^(SDF|DFF)} $master]} { set registers 1 }
            }
            if {$deeper} {
                lappend pending $loads
            } elseif {$registers} {
                lappend leaves [list $inst $net]
            }
        }
    }
    return $leaves
}

# Size up the leaf buffers whose flops see a slow edge
# Sign-off holds the clock-pin slew to 60 ps at the typical corner. In the trial route one leaf, a BUFx8 with 24
# flops, gave 68 ps there and 77 ps at SS once extracted. A leaf whose slowest sink passes 50 ps at SS on placement
# estimates takes the next size, BUFx16f.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_sizes [list $setup(cts_leaf_buffer) BUFx16f_ASAP7_75t_SL]
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $leaf_sizes 0]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= 50.0} continue
    $inst swapMaster [$db findMaster [lindex $leaf_sizes 1]]
    incr upsized
    puts "clock: [$inst getName] to [lindex $leaf_sizes 1], slowest sink [format %.1f $worst] ps"
}
puts "clock: $upsized leaf buffers sized up"

# Give each SRAM a buffer of its own, driven one level above the nearest leaf of its own clock
# The SRAM clock pin carries 25 fF, as much as a cluster of flops, and the nearest leaf stands 20 to 60 um away, so
# a buffer at the pin driven from the leaf's level arrived 20 to 45 ps after the registers. Driven from one level
# higher, it arrives slightly before them, which is the macro lead that the budget allows.
set sram_buffers 0
set sram_leaf_nets {}
foreach pair $sram_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_buffers $root] {
        lassign $leaf inst parent
        lassign [$inst getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "clock: no leaf buffer below [$root getName] for [[$iterm getInst] getName]"
    }
    lassign $best leaf parent
    dict set sram_leaf_nets [[$iterm getInst] getName] $parent

    # Step up past the buffer that drives the leaf's net, unless a clock gate drives it
    set source $parent
    foreach driver [$parent getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set source [$input getNet] }
        }
    }

    set name "clock_sram_[incr sram_buffers]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $source }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net
    puts "clock: [[$iterm getInst] getName] hung below [$source getName], next to leaf [$leaf getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Split the tree buffers that drive many others
# The tree builder ends its H-tree once a branch holds at most 15 leaf clusters, and hung 14 leaf buffers on one
# net (56 fF, 50 ps slew at SS), whose flops came 25 to 40 ps after the rest of their tree. Such a buffer gets a
# twin on the same input, and each drives the half of the loads on its side, placed at their centre. Buffers
# below a clock gate or the pin are left alone, since a twin there would load the gate.
set split_buffers 0
set crowded {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] >= $setup(clock_split_fanout)} { lappend crowded [list $inst $loads] }
}
foreach item $crowded {
    lassign $item inst loads
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set master [$inst getMaster]
    set name "clock_buffer_split_[incr split_buffers]"
    set twin [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] cell [list $inst $twin] {
        set x [expr {round(([tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]] + [tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::max {*}[lmap load $group {lindex $load 2}]] + [tcl::mathfunc::min {*}[lmap load $group {lindex $load 2}]]) / 2.0)}]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
    }
    foreach load [lrange $sorted $half end] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock: [$inst getName] split for [llength $loads] buffers"
}

# Find clock arrivals at SS and the sinks below a cell
proc clock_arrival {pin} {
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ SS \S+ \S+ \^ \(clock prop} [$path tag]]} continue
            set time [expr {1e12 * [$path arrival]}]
            if {$best eq "" || $time > $best} { set best $time }
        }
        $paths finish
    }
    return $best
}

proc sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set time [clock_arrival $pin]
        if {$time eq ""} continue

        # An SRAM may lead the registers by the allowed lead
        if {[[$inst getMaster] isBlock]} { set time [expr {$time + $::setup(cts_sram_lead_ps)}] }
        dict set arrivals [$inst getName] $time
    }
    return $arrivals
}

proc cone_sinks {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                if {[regexp {^(BUF|ICG)} [$master getName]]} {
                    lappend pending $next
                } elseif {[regexp {^(SDF|DFF)} [$master getName]] || [$master isBlock]} {
                    lappend found [$next getName]
                }
            }
        }
    }
    return $found
}

# Drive the gate of the largest subtree from the root buffer
# That gate, the lane's, carries the deepest branch: the lane's tree to its synthesized gates, a gate and the gate's
# own tree. The tree builder hung it one level below the root buffer, which now stands at the pin on the same trunk
# as the gate, so the gate joins the root buffer's net and that branch loses a level (20 ps at SS).
set root_driver ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { set root_driver [$iterm getInst] }
}
set largest ""
set largest_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_*_clk_core [[$driver getInst] getName]]} continue
    set count [llength [cone_sinks $inst]]
    if {$count > $largest_count} {
        set largest $inst
        set largest_count $count
    }
}
if {$root_driver ne "" && $largest ne ""} {
    set clock_input [$largest findITerm CLK]
    $clock_input disconnect
    $clock_input connect [[$root_driver findITerm Y] getNet]
    puts "clock: [$largest getName] ($largest_count sinks) driven from [$root_driver getName]"
}

# Take out the delay buffers that placed timing shows are not needed
# The tree builder pads each branch to its own estimate of the deepest one, and the deepest branch by the timer,
# the lane's ungated registers, sat behind three of its delay buffers (50 ps). While the latest register has a
# delay buffer on its path and every sink below that buffer stays later than the earliest register without it,
# the buffer is taken out.
proc trim_delay_buffers {block} {
    estimate_parasitics -placement
    set removed 0
    while 1 {
        sta::worst_slack -max
        set arrivals [sink_arrivals]
        set latest ""
        set earliest ""
        dict for {name time} $arrivals {
            if {[[[$block findInst $name] getMaster] isBlock]} continue
            if {$latest eq "" || $time > [dict get $arrivals $latest]} { set latest $name }
            if {$earliest eq "" || $time < [dict get $arrivals $earliest]} { set earliest $name }
        }
        set floor [dict get $arrivals $earliest]

        # Walk the latest sink's clock path to the pin
        set cell [$block findInst $latest]
        set found ""
        while 1 {
            set input [expr {[[$cell getMaster] isBlock] ? [$cell findITerm clk] : [$cell findITerm CLK]}]
            if {$input eq "NULL"} {
                foreach iterm [$cell getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
            }
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![regexp {(^|/)delaybuf_} [$cell getName]]} continue
            set delay [expr {[clock_arrival [get_pins [$cell getName]/Y]] - [clock_arrival [get_pins [$cell getName]/A]]}]
            set low [tcl::mathfunc::min {*}[lmap name [cone_sinks $cell] { if {![dict exists $arrivals $name]} continue; dict get $arrivals $name }]]
            if {$low - $delay >= $floor} {
                set found $cell
                break
            }
        }
        if {$found eq ""} break

        # Join the buffer's loads to its input net
        set input [[$found findITerm A] getNet]
        set output [[$found findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $found} continue
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $found
        odb::dbNet_destroy $output
        incr removed
        estimate_parasitics -placement
    }
    puts "clock: $removed delay buffers taken out, latest sink [format %.1f [dict get $arrivals $latest]] ps, earliest [format %.1f $floor] ps"
}

trim_delay_buffers $block

# Hang the SRAMs that lead by more than half the allowed lead on their leaf's own net
# One level above the leaf an SRAM came up to 20 ps ahead of the earliest register once the delay buffers were out,
# and the skew budget counts that lead. On the leaf's net it arrives one level later; it stays there while it still
# arrives in the early half of the registers' window, which keeps some lead for the SRAM's input hold.
proc register_window {} {
    sta::worst_slack -max
    set times {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set time [clock_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set lowered 0
lassign [register_window] first last
dict for {name leaf_net} $sram_leaf_nets {
    set pin [get_pins [[$block findInst $name] getName]/clk]
    set time [clock_arrival $pin]
    if {$time >= $first - $setup(cts_sram_lead_ps) / 2.0} continue
    set buffer [[[[[$block findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set upper [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $leaf_net
    estimate_parasitics -placement
    lassign [register_window] first last
    set lower [clock_arrival $pin]
    if {$lower > ($first + $last) / 2.0} {
        $buffer_input disconnect
        $buffer_input connect $upper
        estimate_parasitics -placement
        lassign [register_window] first last
        continue
    }
    incr lowered
    puts "clock: $name hung on its leaf's net, [format %.1f $time] to [format %.1f $lower] ps"
}
puts "clock: $lowered SRAMs hung lower"
if {$lowered} { trim_delay_buffers $block }

# Assign the double rule to every clock net
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { assign_ndr -ndr clock_double -net [$net getName] }
}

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

# Build the tree
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $tech(clock_root) -tree_buf $tech(clock_tree) \
    -sink_clustering_enable -sink_clustering_buffer $tech(clock_leaf) -sink_clustering_size $setup(cts_cluster_size) \
    -sink_clustering_max_diameter $setup(cts_cluster_diameter_um) -apply_ndr none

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

# Give each SRAM a buffer of its own, driven one level above the nearest leaf of its own clock
# The SRAM clock pin carries 25 fF, as much as a cluster of flops, and the nearest leaf stands 20 to 60 um away, so
# a buffer at the pin driven from the leaf's level arrived 20 to 45 ps after the registers. Driven from one level
# higher, it arrives slightly before them, which is the macro lead that the budget allows.
set sram_buffers 0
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

# Size up the leaf buffers whose flops see a slow edge
# Sign-off holds the clock-pin slew to 60 ps at the typical corner. In the trial route one leaf, a BUFx8 with 24
# flops, gave 68 ps there and 77 ps at SS once extracted. A leaf whose slowest sink passes 50 ps at SS on placement
# estimates takes the next size.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_sizes [list $tech(clock_leaf) BUFx12f_ASAP7_75t_SL]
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

# Assign the double rule to every clock net
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { assign_ndr -ndr clock_double -net [$net getName] }
}

# wfbp_part clock tree

set block [ord::get_db_block]

# Route the tree on M5 and M6 at double width and spacing
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064} -width {M5 0.048 M6 0.064}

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

# Build the tree
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $tech(clock_root) -sink_clustering_enable \
    -sink_clustering_size $setup(cts_cluster_size) -sink_clustering_max_diameter $setup(cts_cluster_diameter_um) \
    -balance_levels -apply_ndr none

# Find the leaf buffers below a gated clock net
# Only buffers and inverters are followed, so a leaf never lies behind another clock gate.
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
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set loads [$iterm getNet] }
            }
            set deeper 0
            foreach iterm [$loads getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set deeper 1 }
            }
            if {$deeper} {
                lappend pending $loads
            } else {
                lappend leaves [list $inst $net]
            }
        }
    }
    return $leaves
}

# Give each SRAM a buffer beside the nearest leaf buffer of its own clock, driven from that leaf's input
# The SRAM clock pin carries 25 fF, as much as a whole cluster of flops, so it gets a buffer of its own at the
# leaves' level and arrives with the registers.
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
    set name "clock_sram_[incr sram_buffers]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    lassign [$leaf getLocation] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $parent }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net
    puts "clock: [[$iterm getInst] getName] hung below [$parent getName], [format %.1f [expr {$best_distance / 1000.0}]] um from leaf [$leaf getName]"
}

# Assign the double rule to every clock net
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { assign_ndr -ndr clock_double -net [$net getName] }
}

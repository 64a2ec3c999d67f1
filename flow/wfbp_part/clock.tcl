# wfbp_part clock tree

# Route the tree on M5 and M6 at double width and spacing
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064} -width {M5 0.048 M6 0.064}

# Take the SRAM clock pins off the macro tree
# The tree builder would give the SRAMs a tree of their own; hung on the register tree they stay within the
# partition's skew budget of 50 ps.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# Build the tree
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $tech(clock_root) -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels -apply_ndr none

# Hang each SRAM clock pin on the nearest leaf net of the register tree
set leaves {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
foreach pair $sram_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance 1e30
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    $iterm connect $best
}

# Assign the double rule to every clock net
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { assign_ndr -ndr clock_double -net [$net getName] }
}

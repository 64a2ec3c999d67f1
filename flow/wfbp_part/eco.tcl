# wfbp_part ECO steps

# Margins
# Hold keeps the flow's 10 ps on extraction. It also covers the 4 to 6 ps by which hold inside a partition reads
# worse in flat timing at the top than alone, which the partition's own sign-off does not see.
set eco(hold_margin_ps) $setup(hold_margin_ps)
set eco(clock_slew_limit_ps) 50

# Give a slow leaf's far pins a leaf buffer of their own instead of upsizing the leaf's driver
# Upsized from BUFx12f to BUFx16f, clknet_leaf_43 of lane_clk_regs (26 pins over 78 um) still read 61.3 ps at its
# far pin after the ECO's route, against sign-off's 60 ps at TT (this flow's first partition sign-off).
set eco(upsize_clock_leaves) 0

# Route with every guide kept
# The ECO puts a delay cell at about 230 endpoints spread over the whole partition. With the guides of the changed
# nets alone, the router met untouched neighbours that it could not rip up: DRT-1231 three times, then 1,418 markers
# (this flow's first partition ECO).
set eco(clear_guides) 0
# With every guide kept, the route stopped on DRT-1231 twice and then left 1,272 markers near the new cells, stuck
# from its fourth pass on. The partition's routed ECO therefore routes every signal net again from its guides.
set eco(full_route) 1

# List the cells that the ECO added, by kind
proc eco_before_write {} {
    global out
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(eco_hold|eco_clock_split)} $name -> kind]} continue
        dict incr counts "$kind [[$inst getMaster] getName]"
    }
    set handle [open $out/reports/eco_cells.txt w]
    dict for {key count} $counts {
        puts $handle "$key $count"
        puts "eco: added $key $count"
    }
    close $handle
}

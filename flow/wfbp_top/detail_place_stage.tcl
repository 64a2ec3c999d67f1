# wfbp_top detailed placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_global_place.odb
set_flow_options

# Put new cells that lie in a strip into that strip's group
# Repair buffers join no group, and the legalizer keeps cells without a group out of every fence. A buffer placed in
# the 10 um west strip would then have to move to the nearest channel, about 100 um away, which is beyond the
# legalizer's reach.
proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
                if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
                set bbox [$inst getBBox]
                set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "place: $joined new cells joined their strip's fence"
}

# Repair slew, capacitance and fanout, the scan chains included
estimate_parasitics -placement
repair_design

# Legalize
# Buffers that repair puts over a partition must move to a channel, up to half a partition's width or height away,
# beyond the legalizer's default reach of 500 sites and 100 rows.
set reach {60 110}
set_placement_padding -global -left 1 -right 1
join_fences
detailed_placement -max_displacement $reach

# Repair setup with the placement margin, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup(place_margin_ps) -skip_last_gasp
join_fences
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place

# wfbp_top global placement stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_pdn.odb
set_flow_options

# Stop if a supply shape blocks a port's way into the core
# A port pin leaves the die edge inwards on its own track. The rails reach the M7 straps through via stacks with a
# pad on every layer, which stand 33 nm inside the south pins' ends, so a pin under a strap can only be left through
# a short (clk_reg at 244.464 um, under the VSS strap at 244.348 to 244.892 um, kept two router markers in a first
# route). Each pin's own column must be free of supply shapes on the pin's layer for 0.3 um inwards from the pin,
# room for a via and its spacing; the east edge's M6 pins have the pads of the edge strap 1.1 um inside their ends,
# and routed clean.
set block [ord::get_db_block]
set die [$block getDieArea]
set reach 300
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set pitch 0
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            # The column inwards from the edge that the pin touches, as x0 y0 x1 y1
            if {$y0 <= [$die yMin]} {
                set column [list [expr {$x0 - $pitch}] $y1 [expr {$x1 + $pitch}] [expr {$y1 + $reach}]]
            } elseif {$y1 >= [$die yMax]} {
                set column [list [expr {$x0 - $pitch}] [expr {$y0 - $reach}] [expr {$x1 + $pitch}] $y0]
            } elseif {$x0 <= [$die xMin]} {
                set column [list $x1 [expr {$y0 - $pitch}] [expr {$x1 + $reach}] [expr {$y1 + $pitch}]]
            } elseif {$x1 >= [$die xMax]} {
                set column [list [expr {$x0 - $reach}] [expr {$y0 - $pitch}] $x0 [expr {$y1 + $pitch}]]
            } else {
                error "global_place: port [$bterm getName] is not on the die edge"
            }
            lappend pin_boxes [list [$bterm getName] [$layer getName] {*}$column]
        }
    }
}
set edge_band [expr {$reach + 2000}]
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] s0 t0 s1 t1
            if {$t0 > [$die yMin] + $edge_band && $t1 < [$die yMax] - $edge_band && $s0 > [$die xMin] + $edge_band \
                    && $s1 < [$die xMax] - $edge_band} continue
            set layer [[$shape getTechLayer] getName]
            foreach pin $pin_boxes {
                lassign $pin name pin_layer c0 d0 c1 d1
                if {$layer ne $pin_layer || $s1 <= $c0 || $s0 >= $c1 || $t1 <= $d0 || $t0 >= $d1} continue
                lappend blocked "$name under [$net getName] on $layer ($s0 $t0 $s1 $t1)"
            }
        }
    }
}
if {[llength $blocked]} {
    error "global_place: supply shapes block [llength $blocked] port pins: [join [lrange $blocked 0 4] {; }]"
}
puts "global_place: [llength $pin_boxes] port pin shapes, none blocked by a supply shape on its layer"

# Place with timing and routability
global_placement -density $setup(place_density) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0.3

# Stitch the top's own chains by clock domain and location
# The library's stitching numbers chains from scan_in[0], which the top passes to the partitions.
source $flow_dir/$level/scan_stitch.tcl

estimate_parasitics -placement
write_stage 3_global_place

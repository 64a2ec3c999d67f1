# Instance outlines for a layout picture
# Usage: openroad -exit scripts/layout_boxes.tcl with LEVEL, DATABASE and BOXES set.
source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $::env(DATABASE)

# Write the die, then one line per instance: kind, unit, box in um
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(BOXES) w]
set die [$block getDieArea]
puts $handle "die - [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "block"}]
    } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    # Name the unit by the instance's first level of hierarchy
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "glue"}]
    set box [$inst getBBox]
    puts $handle "$kind $unit [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $handle
puts "boxes: written to $::env(BOXES)"

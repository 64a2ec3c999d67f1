# Faulty database for the floorplan check
source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $out/3_global_place.odb
set block [ord::get_db_block]
set fault_dir $out/fault
file mkdir $fault_dir/reports
file copy -force $out/reports/scan_chains_placement.txt $fault_dir/reports/scan_chains_placement.txt

# Turn one SRAM to face the wrong way
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to [$inst getOrient]"
        break
    }
}

# Cut one scan chain in the middle
set handle [open $out/reports/scan_chains_placement.txt]
set lines [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] #*]
close $handle
set name [lindex [split [lindex $lines 100] " "] 2]
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} { [$inst findITerm SI] disconnect }
}
puts "fault: SI of $name disconnected"

# Move one stream pin to the north edge
set bterm [$block findBTerm chain_in_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2 + 10000}] [expr {[$die yMax] - 100}] [expr {[$die xMax] / 2 + 10064}] [$die yMax]
puts "fault: chain_in_valid moved to the north edge"

# Draw the clock pin at twice the minimum width, which the M5 width table does not allow
set bterm [$block findBTerm clk_core]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 - 12}] $y0 [expr {$x1 + 12}] $y1
puts "fault: clk_core drawn 0.048 um wide"

write_db $fault_dir/3_global_place.odb

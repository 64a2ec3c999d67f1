# Four-block placement from the top's abstract

set views $::env(VIEWS)
set kit $::env(KIT)
set here tests/integration

# Read the kit's technology and site, and the top's abstract
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $views/wfbp_top.lef] {
    puts "integration: reading $lef"
    read_lef $lef
}
set master [[ord::get_db] findMaster wfbp_top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    puts "PLACEMENT FAIL: $views/wfbp_top.lef holds no BLOCK wfbp_top"
    exit 1
}

# Link the wrapper
read_liberty $views/wfbp_top_ss.lib
read_verilog $here/wfbp_quad.v
link_design wfbp_quad
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts [format "integration: wfbp_top abstract %.3f x %.3f um, %d pins" $width $height [llength [$master getMTerms]]]

# Size the die for four blocks side by side, each with a halo
# The halo matches the top's own channels (10.8 um, on the row and site grid). GAP_UM sets the space between
# blocks, the halo by default. place_macro moves each block onto the tracks by up to a few nanometres, so the die
# has 1.08 um to spare on each axis.
set halo 10.8
set gap [expr {[info exists ::env(GAP_UM)] ? $::env(GAP_UM) : $halo}]
set spare 1.08
set die_width [expr {2 * $halo + 4 * $width + 3 * $gap + $spare}]
set die_height [expr {2 * $halo + $height + $spare}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
puts [format "integration: die %.3f x %.3f um, blocks %.3f um apart, halo %.1f um" $die_width $die_height $gap $halo]

# Place the blocks west to east
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$halo + $index * ($width + $gap)}]
    place_macro -macro_name u_wfbp$index -location [list $x $halo] -orientation R0
    set inst [$block findInst u_wfbp$index]
    set box [$inst getBBox]
    puts [format "integration: u_wfbp%d at (%.3f, %.3f) to (%.3f, %.3f)" $index \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Place the wrapper's pins
place_pins -hor_layers M4 -ver_layers M5

# Check legality with the placer's own check
set failed 0
if {[catch {check_placement -verbose} message]} {
    puts "integration: check_placement: $message"
    set failed 1
} else {
    puts "integration: check_placement passed"
}

# Check the halos and the die
# check_placement judges cells in rows; a block's halo and its place in the die are checked here.
set halo_dbu [expr {round($halo * $units)}]
set die [$block getDieArea]
set insts [lmap index {0 1 2 3} {$block findInst u_wfbp$index}]
foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] + $halo_dbu || [$box yMin] < [$die yMin] + $halo_dbu || \
        [$box xMax] > [$die xMax] - $halo_dbu || [$box yMax] > [$die yMax] - $halo_dbu} {
        puts "integration: [$inst getName] or its halo lies outside the die"
        set failed 1
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        puts "integration: [$inst getName] is [$inst getPlacementStatus]"
        set failed 1
    }
    foreach other $insts {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] - $halo_dbu < [$next xMax] && [$next xMin] < [$box xMax] + $halo_dbu && \
            [$box yMin] - $halo_dbu < [$next yMax] && [$next yMin] < [$box yMax] + $halo_dbu} {
            puts "integration: [$other getName] lies within the halo of [$inst getName]"
            set failed 1
        }
    }
}

if {$failed} {
    puts "PLACEMENT FAIL: the four blocks are not legally placed"
    exit 1
}
puts "PLACEMENT PASS: four wfbp_top blocks placed side by side, inside the die and clear of each other's halos"

# wfbp_part floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2 ([llength $macros])"

# Size the die as a 1:2 rectangle at the target utilization, macros counted
# Taps add about 1.5% of the cell area, and the flow the growth that setup states.
set grown_area [expr {1.015 * $setup(place_growth) * $setup(final_growth) * $cell_area}]
set core_area [expr {($grown_area + $macro_area) / $setup(utilization)}]
set margin $setup(core_margin_um)
set aspect $setup(aspect)
set width [expr {((1 + $aspect) * $margin + sqrt(pow((1 + $aspect) * $margin, 2) - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set width [expr {round($width / $row_height) * $row_height}]
set height [expr {$aspect * $width}]
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um"

# Make rows
set core_lx [expr {round($margin / $site_width) * $site_width}]
set core_ly [expr {round($margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + floor(($width - 2 * $core_lx) / $site_width) * $site_width}]
set core_uy [expr {$core_ly + floor(($height - 2 * $core_ly) / $row_height) * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "$core_lx $core_ly $core_ux $core_uy" -site $tech(site)
source $tech(kit)/openRoad/make_tracks.tcl

# Find the SRAMs of one lane by their instance names
# Lane N is the generate block lane[N]; its window banks are u_window_bank0 to 3 and its voxel banks u_sum_bank0
# and 1, below a hierarchy separator that is a dot or a slash.
proc find_banks {lane kind count} {
    set found {}
    for {set bank 0} {$bank < $count} {incr bank} {
        set pattern "^lane\\\[$lane\\\]\\W.*\\W${kind}$bank\\.u_ram$"
        set match {}
        foreach inst $::macros {
            if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend match $inst }
        }
        if {[llength $match] != 1} {
            error "floorplan: [llength $match] SRAMs match $pattern"
        }
        lappend found [lindex $match 0]
    }
    return $found
}

# Snap to the placement grid, counting in database units
proc grid_x {x} {
    set step [expr {round($::site_width * $::dbu)}]
    set origin [expr {round($::core_lx * $::dbu)}]
    return [expr {($origin + round(($x * $::dbu - $origin) / $step) * $step) / double($::dbu)}]
}

# Put the SRAM pins on the M4 tracks
# The pins' centres lie 12 nm above a multiple of 48 nm from the macro's origin, and the kit's M4 tracks run at 12 nm
# plus a multiple of 48 nm, so an origin on a multiple of 48 nm puts every pin on a track. Off the tracks, the
# router reached each pin only by a via, whose M4 patch came within the spacing of the macro's own M4 supply strap
# 24 nm away (the trial route's shorts and spacing markers at the pin edges).
proc grid_track_y {y} {
    set step [expr {round(0.048 * $::dbu)}]
    return [expr {int(ceil($y * $::dbu / $step)) * $step / double($::dbu)}]
}

# Stack banks in a column centred on the core's height, at least one row apart
set sram_width 16.72
set sram_height 42.0
proc place_column {banks x orientation} {
    set pitch [expr {$::sram_height + $::row_height}]
    set column_height [expr {[llength $banks] * $pitch - $::row_height}]
    if {$column_height > $::core_uy - $::core_ly} {
        error "floorplan: a column of [llength $banks] SRAMs is taller than the core"
    }
    set ly [grid_track_y [expr {($::core_ly + $::core_uy - $column_height) / 2}]]
    foreach inst $banks {
        place_macro -macro_name [$inst getName] -location "$x $ly" -orientation $orientation -exact
        set ly [grid_track_y [expr {$ly + $pitch}]]
    }
}

# Find the edge columns
# The kit's SRAM has its pins on its west edge, so R0 faces west and MY faces east.
set lanes [llength [lsearch -all -regexp [lmap inst $macros {$inst getName}] {u_window_bank0\W}]]
set west_x $core_lx
set east_x [grid_x [expr {$core_ux - $sram_width - $site_width / 2}]]
set centre [grid_x [expr {($core_lx + $core_ux) / 2}]]
puts "floorplan: $lanes lanes"

# Place the banks
# One lane: its window banks on the west edge facing east, its voxel banks on the east edge facing west, so samples
# enter and results leave on the side where they travel. Two lanes: the second lane's window banks take the east
# edge facing west, and the four voxel banks stand back to back in the centre, each pair facing its lane's band.
switch $lanes {
    1 {
        place_column [find_banks 0 u_window_bank 4] $west_x MY
        place_column [find_banks 0 u_sum_bank 2] $east_x R0
    }
    2 {
        place_column [find_banks 0 u_window_bank 4] $west_x MY
        place_column [find_banks 1 u_window_bank 4] $east_x R0
        set x [grid_x [expr {$centre - $sram_width}]]
        if {$x + $sram_width > $centre} { set x [expr {$x - $site_width}] }
        place_column [find_banks 0 u_sum_bank 2] $x R0
        place_column [find_banks 1 u_sum_bank 2] $centre MY
    }
    default {
        error "floorplan: no bank arrangement for $lanes lanes"
    }
}
if {[llength $macros] != 6 * $lanes} {
    error "floorplan: [llength $macros] SRAMs for $lanes lanes"
}

# Fix the macros
foreach inst $macros { $inst setPlacementStatus FIRM }

# Take the rows out of the pocket between the west column's top bank and the core's north edge
# The chain inputs enter on M6 over that bank, and repair put each input's delay cell at its port: legalized into the
# pocket, the cell sat up to 17 um north of its pin and its register, and the port net ran there and back (29.1 fF on
# chain_in_data[223], two delay cells of 182 and 114 ps at SS, -7.0 ps at the flow's final stage with flow commit
# fe6885e's pins). Without rows there, the delay cells legalize beside the bank, on the way to the registers. The
# rows are cut before the taps, so that their end caps stand at the pocket's east side; a placement blockage left
# the end caps inside it, which detailed placement's check rejects (DPL-0033).
set top_bank {}
foreach inst [find_banks 0 u_window_bank 4] {
    if {$top_bank eq {} || [[$inst getBBox] yMax] > [[$top_bank getBBox] yMax]} { set top_bank $inst }
}
set pocket_ly [[$top_bank getBBox] yMax]
set pocket_ux [expr {round([grid_x [expr {[[$top_bank getBBox] xMax] / double($dbu) + $setup(macro_halo_um)}]] * $dbu)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $pocket_ly || [$box xMin] >= $pocket_ux} continue
    lassign [list [$row getName] [$row getSite] [$row getOrient] [$row getSpacing] [$box yMin] [$box xMax]] \
        name site orient spacing row_y row_ux
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $pocket_ux $row_y $orient HORIZONTAL [expr {($row_ux - $pocket_ux) / $spacing}] $spacing
    incr cut
}
if {$cut == 0} { error "floorplan: no row north of [$top_bank getName]" }
puts "floorplan: $cut rows north of [$top_bank getName] start at x = [expr {$pocket_ux / double($dbu)}] um"

# Sort the ports by edge
set north [list]
set west [list]
set east [list]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -regexp -- $name {
        {^clk_core$} {}
        {^(rst_core_n|scan_)} { lappend north $name }
        {^(chain_in_|res_in_|stat_out_)} { lappend west $name }
        {^(chain_out_|res_out_|stat_in_)} { lappend east $name }
        default { error "floorplan: port $name has no edge" }
    }
}

# Place the clock pin at the centre of the north edge
# M5 runs vertically, so the clock enters on it straight down the middle. The pin is drawn at the minimum width:
# the kit's width table allows 0.024 or 0.120 um on M5, and a pin of 0.048 um leaves the pin east of it with no access
# point for the router at the level above (DRT-0073).
set middle [expr {$width / 2}]
place_pin -pin_name clk_core -layer M5 -location "$middle $height" -pin_size {0.024 0.48} -force_to_die_boundary

# Place the control and scan pins beside it
set span 20.0
set_io_pin_constraint -pin_names $north -region "top:[expr {$middle - $span}]-[expr {$middle + $span}]"

# Place the stream pins on M6 over the banks
# The window banks block M1 to M4 along most of the west edge and the voxel banks part of the east edge, so the
# stream crosses them on M6. Each input faces its output on the other edge, so the chain runs straight across a row
# of partitions.
set pairs {}
set unpaired {}
foreach name $west {
    regsub {^chain_in_} $name chain_out_ partner
    regsub {^res_in_} $partner res_out_ partner
    regsub {^stat_out_} $partner stat_in_ partner
    if {$partner in $east} { lappend pairs $name $partner } else { lappend unpaired $name }
}
foreach name $east {
    if {$name ni $pairs} { lappend unpaired $name }
}
if {[llength $unpaired]} {
    error "floorplan: ports without a partner on the other edge: $unpaired"
}
# The chain inputs take the north end of the west edge, so that in the top both rows' chain inputs face the central
# channel (the north row is mirrored about x): the distributor in the west strip then reaches both at one height.
# In the middle of the edge they lay 190 um apart in the top, and the beats to both ran the length of the west strip,
# which overflowed below a width of 16.4 um (runs/top_strip.rst, attempt 7).
set chain_in [lsearch -all -inline -regexp $west {^chain_in_}]
set others [lsearch -all -inline -regexp -not $west {^chain_in_}]
set chain_span [expr {[llength $chain_in] * 2 * 0.064 + 4.0}]
set chain_top [expr {$height - 5.0}]
set_io_pin_constraint -pin_names $chain_in -region "left:[expr {$chain_top - $chain_span}]-$chain_top"
set_io_pin_constraint -pin_names $others -region "left:*"
set_io_pin_constraint -mirrored_pins $pairs
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

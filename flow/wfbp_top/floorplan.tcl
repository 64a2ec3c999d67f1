# wfbp_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $setup(channel_um)
set west_strip $setup(west_strip_um)

# Find the partitions by master and name
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wfbp_part"} continue
    if {![regexp {u_part(\d+)$} [$inst getName] -> index]} {
        error "floorplan: partition [$inst getName] has no index"
    }
    dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
    error "floorplan: found [dict size $partitions] partitions, expected 8"
}
set master [[dict get $partitions 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# Put the partitions on the top's track grid
# The partition's pins lie on its own M5 and M6 tracks, and a pin between the top's tracks has no access point
# (DRT-0073 on the scan_out pins beside the clock pin). Each column starts at least one channel width after the one
# before, on a multiple of 0.432 um, both the M5 pitch and the site width. Each row starts on an M6 track; a copy
# mirrored about x needs the mirrored offset, twice the track offset less the height.
set handle [open $tech(kit)/openRoad/make_tracks.tcl]
set tracks [read $handle]
close $handle
regexp {make_tracks M6 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $tracks -> m6_offset m6_pitch
regexp {make_tracks M5 -x_offset ([0-9.]+) -x_pitch ([0-9.]+)} $tracks -> m5_offset m5_pitch
proc snap_up {value step offset} {
    return [expr {$offset + ceil(($value - $offset) / $step - 1e-6) * $step}]
}
set column_x [list $west_strip]
for {set column 1} {$column < 4} {incr column} {
    lappend column_x [snap_up [expr {[lindex $column_x end] + $part_width + $channel}] 0.432 0]
}
set south_y [snap_up $channel $m6_pitch 0]
set mirrored_offset [expr {fmod(fmod(2 * $m6_offset - $part_height, $m6_pitch) + $m6_pitch, $m6_pitch)}]
set north_y [snap_up [expr {$south_y + $part_height + $channel}] $m6_pitch $mirrored_offset]

# Size the die: four columns, two rows, the west strip, and channels and other borders of about one channel width
set width [expr {[lindex $column_x end] + $part_width + $channel}]
set height [expr {$north_y + $part_height + $channel}]
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um"
initialize_floorplan -die_area "0 0 $width $height" -core_area "0.54 0.54 [expr {$width - 0.54}] [expr {$height - 0.54}]" \
    -site $tech(site)
source $tech(kit)/openRoad/make_tracks.tcl

# Place the partitions
# Partitions 0 to 3 form the south row (chain A) and 4 to 7 the north row (chain B), west to east. The north row
# is mirrored about x, so every partition's clock pin faces the central channel.
dict for {index inst} $partitions {
    set column [expr {$index % 4}]
    set x [lindex $column_x $column]
    if {$index < 4} {
        set y $south_y
        set orientation R0
    } else {
        set y $north_y
        set orientation MX
    }
    # place_macro moves a block onto the row grid (10.800 for 10.816), which takes its M6 pins off the tracks: the
    # row pitch (0.27 um) and the M6 pitch (0.064 um) meet only every 8.64 um. Place by odb, off the row grid.
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Every signal pin of every partition must sit on the top's tracks of its layer
proc on_track {value offset pitch} {
    return [expr {($value - $offset) % $pitch == 0}]
}
set track_rule [dict create M5 [list x $m5_offset $m5_pitch] M6 [list y $m6_offset $m6_pitch]]
set off_track 0
set checked 0
dict for {index inst} $partitions {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        # One shape a signal pin; the terminal's box is it, transformed to the top
        set shapes [lmap mpin [[$iterm getMTerm] getMPins] { llength [$mpin getGeometry] }]
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {$shapes ne "1"} {
            error "floorplan: [$iterm getName] has pin shapes $shapes, one expected"
        }
        set layer [[$box getTechLayer] getName]
        if {![dict exists $track_rule $layer]} {
            error "floorplan: [$iterm getName] has a pin on $layer, which has no track rule here"
        }
        lassign [dict get $track_rule $layer] axis offset pitch
        set rect [$iterm getBBox]
        if {$axis eq "x"} {
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        } else {
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        }
        incr checked
        if {![on_track $centre [expr {round($offset * $dbu)}] [expr {round($pitch * $dbu)}]]} {
            incr off_track
            if {$off_track <= 5} {
                puts "floorplan: [$iterm getName] on $layer at [expr {$centre / double($dbu)}] um is off the top's tracks"
            }
        }
    }
}
if {$checked == 0 || $off_track > 0} {
    error "floorplan: $off_track of $checked partition pin shapes off the top's M5 and M6 tracks"
}
puts "floorplan: $checked partition pin shapes on the top's M5 and M6 tracks"

# Keep the top's logic in its strips
# The distributor, geometry sequencer and register block go in the west strip, the register block at its south
# end, and the collector in the east strip.
proc fence {module lx ly ux uy} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $module]
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    set group [odb::dbGroup_create $region $module]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$module/*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count cells of $module fenced"
}
# Place the west strip's blocks by the stream's way through them
# Both rows' chain inputs face the central channel (the partition puts them at the north end of its west edge, and
# the north row is mirrored), so the distributor stands in the strip from 60 um below the central channel to 150 um
# above it, with the proj_ pins level with u_part0's chain inputs: the samples and the beats to u_part0 then cross the
# strip rather than run along it. The register block takes the strip's south end at its pins on the south edge, and
# the geometry sequencer the strip from there to the distributor, so that its header enters at the beats' south end
# and the configuration bus to it stays short. With the chain inputs 190 um apart and the distributor spread over the
# strip, the beats to both rows and the distributor's own nets ran along the same strip and overflowed it below
# 16.4 um. With the register block in the south border beside the strip, the clk_reg tree came out 88 to 163 ps long
# against about 430 ps for clk_core, the shift-mode hold cells on the crossings between them broke the functional
# max-delay paths (-69.8 ps after the tree), and the configuration bus crowded the strip's south-west corner
# (runs/top_strip.rst, attempt 7).
set strip_top [expr {$height - 0.54}]
set centre_y [expr {$south_y + $part_height + ($north_y - $south_y - $part_height) / 2}]
set distributor_bottom [expr {$centre_y - 60}]
set distributor_top [expr {$centre_y + 150}]
set register_top 75.0
fence u_regs 0.54 0.54 $west_strip $register_top
fence u_geometry 0.54 $register_top $west_strip $distributor_bottom
fence u_distributor 0.54 $distributor_bottom $west_strip $distributor_top
fence u_collector [expr {$width - $channel}] 0.54 [expr {$width - 0.54}] $strip_top

# Sort the pins by edge
# The register port and the clk_reg scan chain enter at the west end of the south edge, below the register block.
# The top's own core chains start and end in the strips, so their pins sit at the south end of their strip: chains
# 64 and 65 run through the west strip, and chain 66, the easternmost, starts there and ends in the collector's.
set west {}
set east_scan {}
set east {}
set south {}
set register {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -regexp -- $name {
        {^clk_(core|reg)$} {}
        {^proj_} { lappend west $name }
        {^vox_} { lappend east $name }
        {^(reg_|rst_reg_n$|scan_(in|out)\[6[457]\]$|scan_in\[66\]$)} { lappend register $name }
        {^scan_out\[66\]$} { lappend east_scan $name }
        {^(rst_|scan_)} { lappend south $name }
        default { error "floorplan: port $name has no edge" }
    }
}

# Bring both clocks in at the south end of the central channel
# clk_reg stands 2.4 um west of clk_core: 2.4 um east it lay under the VSS strap of the channel, whose via stack
# left the pin no way out (checked in the global placement stage).
set middle [expr {([lindex $column_x 1] + $part_width + [lindex $column_x 2]) / 2}]

# Keep both clock pins clear of the channel straps' via stacks
# Each VSS strap is centred 2.7 um plus a multiple of 8.64 um from the west edge, its VDD partner 0.672 um east, and
# their M5 pads reach about 0.25 um to either side. The columns move with the west strip, so clk_core is moved to lie
# 3.7 to 8.0 um east of a VSS centre, which keeps clk_reg clear too.
set strap_phase [expr {fmod($middle - 2.7, 8.64)}]
if {$strap_phase > 8.0} {
    set middle [expr {$middle - ($strap_phase - 8.0)}]
} elseif {$strap_phase < 3.7} {
    set shift_east [expr {3.7 - $strap_phase}]
    set shift_west [expr {$strap_phase + 8.64 - 8.0}]
    set middle [expr {$shift_east <= $shift_west ? $middle + $shift_east : $middle - $shift_west}]
}
place_pin -pin_name clk_core -layer M5 -location "$middle 0" -pin_size {0.024 0.48} -force_to_die_boundary
place_pin -pin_name clk_reg -layer M5 -location "[expr {$middle - 2.4}] 0" -pin_size {0.024 0.48} -force_to_die_boundary

# Place the other pins on their edges
# The pins are placed before the cells, so spread over the whole edge they pulled the sample registers along the strip.
# Each proj_data bit enters level with u_part0's chain input of the same bit, so that a bit's sample register, the
# beat multiplexer and its chain register line up across the strip; only the north row's chain inputs and the header
# then run along it. With the pins spread over 80 um the samples and the beats to both rows crossed the same lines
# (runs/top_strip.rst, attempt 7).
set first_partition [dict get $partitions 0]
set aligned {}
foreach name $west {
    if {![regexp {^proj_data\[(\d+)\]$} $name -> bit]} continue
    set iterm [$first_partition findITerm "chain_in_data\[$bit\]"]
    if {$iterm eq "NULL"} { error "floorplan: u_part0 has no chain_in_data\[$bit\]" }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M6 -location "0 $y" -pin_size {0.069 0.032} -force_to_die_boundary
    lappend aligned $name
}
if {[llength $aligned] != 256} { error "floorplan: [llength $aligned] proj_data pins aligned, 256 expected" }
puts "floorplan: [llength $aligned] proj_data pins level with u_part0's chain inputs"
# The tag, valid and ready pins stand level with the central channel
set west [lmap name $west { expr {$name in $aligned ? [continue] : $name} }]
set_io_pin_constraint -pin_names $west -region "left:[expr {$centre_y - 40}]-[expr {$centre_y + 40}]"
set_io_pin_constraint -pin_names $east -region "right:*"
set_io_pin_constraint -pin_names $register -region "bottom:0-[expr {$west_strip + 60}]"
set_io_pin_constraint -pin_names $east_scan -region "bottom:[expr {$width - $channel - 40}]-[expr {$width - 5}]"
set_io_pin_constraint -pin_names $south -region "bottom:*"
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

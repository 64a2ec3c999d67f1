# Outline and channels

# The partition must be a 1:2 rectangle (W x H) at 52% utilization, cells, taps and macros over the core, fill and
# decap left out. Every channel of the top, between two partitions or between a partition and the die edge, must be
# at most 12 um wide.
set stage $::env(STAGE)
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "wfbp_part wfbp_top"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set name outline
set failed {}
set summary {}

# Stop with a failing verdict
proc fail {text} {
    puts "CHECK FAIL $::name $text"
    exit 1
}

# Open one level's database
proc open_block {path} {
    if {![file exists $path]} { fail "no database $path" }
    puts "$::name: reading $path"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} { fail "could not read $path: $message" }
    return [[$db getChip] getBlock]
}

# Check the partition's shape and utilization
if {"wfbp_part" in $levels} {
    set block [open_block $build/wfbp_part/$stage.odb]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set ratio [expr {$height / $width}]
    puts "$name: partition die [format %.3f $width] x [format %.3f $height] um, H/W [format %.4f $ratio]"
    if {abs($ratio - 2.0) > 0.005} { lappend failed "partition H/W [format %.4f $ratio]" }

    # Sum cells, taps and macros
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    puts "$name: partition utilization [format %.2f $utilization]% against 52 +-1%"
    if {abs($utilization - 52.0) > 1.0} { lappend failed "partition utilization [format %.2f $utilization]%" }
    lappend summary "partition [format %.2f $width] x [format %.2f $height] um H/W [format %.3f $ratio] at [format %.1f $utilization]%"
    set verdict [expr {abs($ratio - 2.0) > 0.005 || abs($utilization - 52.0) > 1.0 ? "FAIL" : "PASS"}]
    puts "RESULT\t$name\twfbp_part\t[format %.2f $width] x [format %.2f $height] um, H/W [format %.4f $ratio],\
        utilization [format %.2f $utilization]%\tH/W 2 +-0.005, utilization 52 +-1%\t$verdict"
}

# Measure the top's channels
# Each partition looks west, east, south and north to the nearest partition that faces it, or else to the die edge.
if {"wfbp_top" in $levels} {
    set block [open_block $build/wfbp_top/$stage.odb]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wfbp_part"} continue
        if {![$inst isPlaced]} { fail "partition [$inst getName] is not placed" }
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[dict size $boxes] != 8} { fail "the top holds [dict size $boxes] partitions, expected 8" }

    set widest 0.0
    dict for {instance box} $boxes {
        lassign $box lx ly ux uy
        set gaps [dict create west [expr {$lx - [$die xMin]}] east [expr {[$die xMax] - $ux}] \
            south [expr {$ly - [$die yMin]}] north [expr {[$die yMax] - $uy}]]
        set neighbours [dict create west edge east edge south edge north edge]
        dict for {other obox} $boxes {
            if {$other eq $instance} continue
            lassign $obox olx oly oux ouy
            if {$oly < $uy && $ly < $ouy} {
                if {$oux <= $lx && $lx - $oux < [dict get $gaps west]} { dict set gaps west [expr {$lx - $oux}]; dict set neighbours west $other }
                if {$olx >= $ux && $olx - $ux < [dict get $gaps east]} { dict set gaps east [expr {$olx - $ux}]; dict set neighbours east $other }
            }
            if {$olx < $ux && $lx < $oux} {
                if {$ouy <= $ly && $ly - $ouy < [dict get $gaps south]} { dict set gaps south [expr {$ly - $ouy}]; dict set neighbours south $other }
                if {$oly >= $uy && $oly - $uy < [dict get $gaps north]} { dict set gaps north [expr {$oly - $uy}]; dict set neighbours north $other }
            }
            if {$olx < $ux && $lx < $oux && $oly < $uy && $ly < $ouy} { lappend failed "$instance overlaps $other" }
        }
        set line {}
        dict for {side gap} $gaps {
            set um [expr {$gap / double($dbu)}]
            set widest [expr {max($widest, $um)}]
            lappend line "$side [format %.2f $um] ([dict get $neighbours $side])"
            if {$um > 12.0} { lappend failed "$instance $side [format %.2f $um] um" }
        }
        puts "$name: $instance [join $line {, }]"
    }
    puts "$name: widest top channel [format %.2f $widest] um against 12 um"
    set verdict [expr {[llength [lsearch -all -not -glob $failed partition*]] ? "FAIL" : "PASS"}]
    puts "RESULT\t$name\twfbp_top\twidest channel [format %.2f $widest] um\t12 um\t$verdict"
    lappend summary "widest top channel [format %.2f $widest] um"
}

# Give the verdict
if {![llength $summary]} { fail "no level named in LEVELS ($levels)" }
set text "[join $summary {, }] at $stage"
if {[llength $failed]} {
    puts "CHECK FAIL $name $text; failed: [join [lsort -unique $failed] {; }]"
    exit 1
}
puts "CHECK PASS $name $text"

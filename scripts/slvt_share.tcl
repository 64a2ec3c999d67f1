# SLVT share

# Instances are every standard cell except fill, decap, taps and end caps; macros and partitions are left out.
# The share is judged per level and over the flat design, in which each partition counts once per copy.
set stage $::env(STAGE)
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "wfbp_part wfbp_top"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set limit 0.32
set name slvt_share

# Stop with a failing verdict
proc fail {text} {
    puts "CHECK FAIL $::name $text"
    exit 1
}

# Print one summary row: check, level, figure, limit, verdict
proc result {level slvt total share} {
    set verdict [expr {$share > $::limit ? "FAIL" : "PASS"}]
    puts "RESULT\t$::name\t$level\t[format %.1f [expr {100 * $share}]]% ($slvt of $total)\t[format %.0f [expr {100 * $::limit}]]%\t$verdict"
}

# Count one level's instances by flavor
proc count_level {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set slvt 0
    set total 0
    set copies 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "wfbp_part"} { incr copies }
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        if {![string match CORE* [$master getType]]} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    odb::dbDatabase_destroy $db
    return [list $slvt $total $copies]
}

# Measure each level
set failed {}
set figures {}
foreach level $levels {
    set path $build/$level/$stage.odb
    if {![file exists $path]} { fail "no database $path" }
    puts "$name: reading $path"
    if {[catch {count_level $path} counts]} { fail "could not read $path: $counts" }
    lassign $counts slvt total copies
    if {$total == 0} { fail "$level has no standard cells in $path" }
    set share [expr {double($slvt) / $total}]
    dict set figures $level [list $slvt $total $copies]
    puts "$name: $level $slvt SLVT of $total instances, [format %.1f [expr {100 * $share}]]% against [format %.0f [expr {100 * $limit}]]%"
    if {$share > $limit} { lappend failed $level }
    result $level $slvt $total $share
    lappend summary "$level [format %.1f [expr {100 * $share}]]%"
}

# Combine the levels over the flat design
if {[dict exists $figures wfbp_part] && [dict exists $figures wfbp_top]} {
    lassign [dict get $figures wfbp_part] part_slvt part_total
    lassign [dict get $figures wfbp_top] top_slvt top_total copies
    if {$copies != 8} { fail "the top holds $copies partitions, expected 8" }
    set slvt [expr {$top_slvt + $copies * $part_slvt}]
    set total [expr {$top_total + $copies * $part_total}]
    set share [expr {double($slvt) / $total}]
    puts "$name: flat $slvt SLVT of $total instances ($copies partitions), [format %.1f [expr {100 * $share}]]%"
    if {$share > $limit} { lappend failed flat }
    result flat $slvt $total $share
    lappend summary "flat [format %.1f [expr {100 * $share}]]%"
} else {
    puts "$name: flat share not measured, both levels are needed"
}

# Give the verdict
set text "[join $summary {, }] against [format %.0f [expr {100 * $limit}]]% at $stage"
if {[llength $failed]} {
    puts "CHECK FAIL $name $text (over: [join $failed {, }])"
    exit 1
}
puts "CHECK PASS $name $text"

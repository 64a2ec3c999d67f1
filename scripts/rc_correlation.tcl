# Per-layer RC correlation

# Compares, per routing layer, the flow's estimation RC applied to the routed lengths with extraction by the kit's
# rules, summed over signal and clock nets whose routed length exceeds 20 um.
set level $::env(LEVEL)
set stage $::env(STAGE)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : "build/tech/rc.tcl"}]
set rules /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
set name rc_correlation
set min_length_um 20.0
set limit_pct 5.0

# Stop with a failing verdict
proc fail {text} {
    puts "CHECK FAIL $::name $::level $text"
    exit 1
}

# Read the estimation RC
# Only the set_layer_rc lines are taken, in kilohms and femtofarads per micron. RC_FILE may name several files, read
# in order, a later one's layers over an earlier one's, as a level reads its own values over the shared table.
foreach file $rc_file {
    if {![file exists $file]} { fail "no estimation RC file $file" }
    set handle [open $file]
    set found 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
            dict set estimate $layer [list $r $c]
            incr found
        }
    }
    close $handle
    if {!$found} { fail "$file has no set_layer_rc line for a layer" }
}

# Read the routed database
set database $build/$level/$stage.odb
if {![file exists $database]} { fail "no database $database" }
puts "$name: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give the vias the kit's cut resistance
# The rules hold none for cuts, and set_layer_rc in the flow has written its own values into the database.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $via] setResistance $ohms
}

# Extract without merging, so each wire shape has one resistor
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

# Sum each long net's shapes by layer
set nets 0
set skipped 0
set sums {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes {}
    set total 0.0
    foreach rseg [$net getRSegs] {
        set shape [$wire getShape [$rseg getShapeId]]
        if {![$shape isSegment]} continue
        set length [expr {max([$shape getDX], [$shape getDY]) / double([$block getDbUnitsPerMicron])}]
        set total [expr {$total + $length}]
        lappend shapes [list [[$shape getTechLayer] getName] $length [$rseg getResistance 0] [$rseg getTotalCapacitance 0]]
    }
    if {$total <= $min_length_um} {
        incr skipped
        continue
    }
    incr nets
    foreach shape $shapes {
        lassign $shape layer length ohms farads
        foreach {key value} [list length $length ohms $ohms femtofarads $farads] {
            dict set sums $layer $key [expr {[dict exists $sums $layer $key] ? [dict get $sums $layer $key] + $value : $value}]
        }
    }
}
puts "$name: $nets nets over $min_length_um um, $skipped shorter ones left out"
if {$nets == 0} { fail "no routed net is longer than $min_length_um um in $database" }

# Compare each layer
# The extracted values per micron are printed beside the sums, as the figures an estimate would need to match.
set failed {}
set summary {}
set worst_r {0.0 -}
set worst_c {0.0 -}
puts [format "%-6s %10s %11s %11s %8s %10s %10s %8s %9s %9s" layer length_um est_ohm rcx_ohm R_% est_fF rcx_fF C_% \
    rcx_ohm/um rcx_fF/um]
foreach layer [lsort [dict keys $sums]] {
    set length [dict get $sums $layer length]
    if {![dict exists $estimate $layer]} { fail "no estimation RC for $layer" }
    lassign [dict get $estimate $layer] r c
    set estimated_ohms [expr {1000.0 * $r * $length}]
    set estimated_ff [expr {$c * $length}]
    set extracted_ohms [dict get $sums $layer ohms]
    set extracted_ff [dict get $sums $layer femtofarads]
    if {$extracted_ohms <= 0 || $extracted_ff <= 0} { fail "extraction gives no R or C on $layer" }
    set r_error [expr {100.0 * ($estimated_ohms - $extracted_ohms) / $extracted_ohms}]
    set c_error [expr {100.0 * ($estimated_ff - $extracted_ff) / $extracted_ff}]
    puts [format "%-6s %10.1f %11.1f %11.1f %+8.2f %10.1f %10.1f %+8.2f %9.3f %9.5f" $layer $length $estimated_ohms \
        $extracted_ohms $r_error $estimated_ff $extracted_ff $c_error [expr {$extracted_ohms / $length}] \
        [expr {$extracted_ff / $length}]]
    lappend summary "$layer R [format %+.1f $r_error]% C [format %+.1f $c_error]%"
    if {abs($r_error) > abs([lindex $worst_r 0])} { set worst_r [list $r_error $layer] }
    if {abs($c_error) > abs([lindex $worst_c 0])} { set worst_c [list $c_error $layer] }
    if {abs($r_error) > $limit_pct} { lappend failed "$layer R" }
    if {abs($c_error) > $limit_pct} { lappend failed "$layer C" }
}

# Give the verdict
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
puts "RESULT\t$name\t$level\tworst R [format %+.1f [lindex $worst_r 0]]% ([lindex $worst_r 1]),\
    worst C [format %+.1f [lindex $worst_c 0]]% ([lindex $worst_c 1]), $nets nets\t+-$limit_pct% per layer\t$verdict"
set text "at $stage: [join $summary {, }] against $limit_pct%"
if {[llength $failed]} {
    puts "CHECK FAIL $name $level $text (missed: [join $failed {, }])"
    exit 1
}
puts "CHECK PASS $name $level $text"

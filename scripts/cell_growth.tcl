# Cell growth after placement

# OpenROAD holds one database at a time, so each database is read by a process of its own (GROWTH_STEP).
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wfbp_part"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/checks/cell_growth"}]
set step [expr {[info exists ::env(GROWTH_STEP)] ? $::env(GROWTH_STEP) : "main"}]
set name cell_growth
set stages {4_cts 5_global_route 6_final}

# Stop with a failing verdict
proc fail {text} {
    puts "CHECK FAIL $::name $::level $text"
    exit 1
}

# Read cells and macros at FF alone
# Each corner is analysed on its own, so FF alone gives the FF slack of a session that defines SS and FF as well.
proc read_fast_views {} {
    global build level
    source $build/tech/tech.tcl
    source flow/$level/setup.tcl
    suppress_message STA 1212
    suppress_message STA 1140
    foreach lef [concat $tech(lef) $tech(macro_lef) $setup(block_lef)] {
        read_lef $lef
    }
    define_corners FF
    foreach lib [concat $tech(lib,FF) $tech(macro_lib,FF) $setup(block_lib,FF)] {
        read_liberty -corner FF $lib
    }
    return $setup(sdc)
}

# Start of the buffered net into a pin, through buffers and delay cells, as a port name or INSTANCE/PIN
proc origin {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return - }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return - }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [$inst getName]/[[$driver getMTerm] getName] }
        set iterm [$inst findITerm A]
    }
}

# Class of a timing endpoint, from its cell, pin and the start of its buffered net
# The reset register's output and rst_core_n mark the reset, any other input port a chain port.
proc endpoint_class {inst master pin from} {
    if {$inst eq ""} { return port }
    if {[string match fakeram* $master]} { return sram }
    if {[string match ICG* $master]} { return clock_gate }
    if {$pin eq "SI"} { return scan_in }
    if {$pin eq "SE"} { return scan_enable }
    if {$inst eq "rst\$_DFF_P_" || [string match rst\$_DFF_P_/* $from] || $from eq "rst_core_n"} { return reset }
    if {![string match */* $from] && $from ne "-"} { return port }
    return data
}

# Write every hold endpoint with its class and FF slack
# Pins go by their database names, which both sessions share.
proc write_slacks {file} {
    set handle [open $file w]
    set count 0
    foreach port [all_outputs] {
        set slack [get_property $port slack_min]
        if {$slack eq "" || abs($slack) > 1e6} continue
        puts $handle "[get_name $port]\tport\t[format %.3f $slack]"
        incr count
    }
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || abs($slack) > 1e6} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [[$iterm getInst] getName]
        set pin_name [[$iterm getMTerm] getName]
        set key $inst/$pin_name
        set class [endpoint_class $inst [[[$iterm getInst] getMaster] getName] $pin_name [origin $iterm]]
        puts $handle "$key\t$class\t[format %.3f $slack]"
        incr count
    }
    close $handle
    return $count
}

# Dump one database's cells
if {$step eq "cells"} {
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $::env(DUMP) w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        puts $handle "[$inst getName]\t[$master getName]\t$area\t[$master getType]"
    }
    close $handle
    exit 0
}

# Time the clock-tree database on placement estimates
# The stage's own session reads the constraints twice and keeps the first reading's false path from scan_en, so
# scan enables are timed here as the flow intends, with scan_en free for hold.
if {$step eq "estimate"} {
    set sdc [read_fast_views]
    read_db $build/$level/4_cts.odb
    source $build/tech/rc.tcl
    set ::clock_tree_built 1
    read_sdc $sdc
    set_false_path -setup -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "$name: hold at FF on placement estimates [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    report_checks -path_delay min -fields {fanout cap slew} -digits 1
    puts "$name: [write_slacks $::env(DUMP)] endpoints written"
    exit 0
}

# Time the final database on its SPEF and trace the changes
if {$step eq "extracted"} {
    set sdc [read_fast_views]
    read_db $build/$level/6_final.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef -corner FF $build/$level/6_final.spef
    puts "$name: hold at FF on the extracted SPEF [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    report_checks -path_delay min -fields {fanout cap slew} -digits 1
    puts "$name: [write_slacks $::env(DUMP)] endpoints written"
    set block [ord::get_db_block]

    # Read the changed cells as {name kind}
    set handle [open $::env(CHANGED)]
    set changed [split [string trim [read $handle]] "\n"]
    close $handle

    # Follow each changed cell forward to the first register, macro or port
    # A change that reaches a clock pin changes the register's launch too, so its outputs are followed one more
    # step. The search stops at 5,000 cells from one start, which no hold cell comes near.
    set served [open $::env(SERVED) w]
    set touched [open $::env(TOUCHED) w]
    foreach item $changed {
        lassign [split $item "\t"] inst_name kind
        set start [$block findInst $inst_name]
        if {$start eq "NULL"} { fail "$inst_name is not in 6_final" }
        set queue [list $start]
        set seen [dict create $inst_name 1]
        set endpoints {}
        while {[llength $queue] && [dict size $seen] < 5000} {
            set queue [lassign $queue inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] { lappend endpoints [list [$bterm getName] port] }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    set master [$load_inst getMaster]
                    set pin [[$load getMTerm] getName]
                    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                        lappend endpoints [list [$load_inst getName]/$pin [endpoint_class [$load_inst getName] [$master getName] $pin [origin $load]]]
                        if {$pin in {CLK clk} && ![dict exists $seen [$load_inst getName]]} {
                            dict set seen [$load_inst getName] 1
                            foreach clocked [$load_inst getITerms] {
                                if {[$clocked isInputSignal] && [[$clocked getMTerm] getSigType] ne "CLOCK"} {
                                    lappend endpoints [list [$load_inst getName]/[[$clocked getMTerm] getName] launch]
                                }
                            }
                            lappend queue $load_inst
                        }
                    } elseif {![dict exists $seen [$load_inst getName]]} {
                        dict set seen [$load_inst getName] 1
                        lappend queue $load_inst
                    }
                }
            }
        }
        if {![llength $endpoints]} { lappend endpoints [list - none] }
        if {$kind eq "hold"} {
            puts $served "$inst_name\t[lindex $endpoints 0 1]\t[lindex $endpoints 0 0]\t[llength $endpoints]"
        }
        foreach endpoint $endpoints {
            puts $touched "[lindex $endpoint 0]\t$kind"
        }
    }
    close $served
    close $touched
    exit 0
}

# Run one step in an OpenROAD process of its own
proc run_step {step log args} {
    global out
    set command [list env GROWTH_STEP=$step {*}$args $::env(OPENROAD) -no_init -no_splash -threads [ord::thread_count] \
        -exit [info script]]
    puts "$::name: $step [lrange $args 0 end] (log $log)"
    if {[catch {exec {*}$command > $out/$log 2>@1} message]} { fail "$step stopped: $message (see $out/$log)" }
    set handle [open $out/$log]
    foreach line [split [read $handle] "\n"] {
        if {[string match "$::name:*" $line]} { puts "  $line" }
    }
    close $handle
}

# Read a tab-separated file into a list of fields
proc read_table {file} {
    if {![file exists $file]} { fail "no file $file" }
    set handle [open $file]
    set rows {}
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend rows [split $line "\t"]
    }
    close $handle
    return $rows
}

# Percentile of a sorted list, nearest rank
proc percentile {sorted fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

# Check the inputs
file mkdir $out
if {![info exists ::env(OPENROAD)]} { set ::env(OPENROAD) openroad }
foreach stage $stages {
    if {![file exists $build/$level/$stage.odb]} { fail "no database $build/$level/$stage.odb" }
}
if {![file exists $build/$level/6_final.spef]} { fail "no SPEF $build/$level/6_final.spef" }

# Dump the cells of each stage
foreach stage $stages {
    run_step cells cells_$stage.log DATABASE=$build/$level/$stage.odb DUMP=$out/$stage.cells
    foreach row [read_table $out/$stage.cells] {
        lassign $row inst master area type
        dict set cells($stage) $inst [list $master $area $type]
    }
}

# Sort what each stage added or changed by kind
# Kinds follow the names, less any hierarchy, that the repair commands give (hold, rebuffer, split, wire, load_slew, max_cap, input)
# and the ones the flow gives (scan_en_delay, input_PORT, eco_).
proc cell_kind {inst master type} {
    if {$type ne "CORE"} { return filler }
    switch -regexp -- [regsub {.*/} $inst {}] {
        {^hold[0-9]+$} { return hold }
        {^scan_en_delay} { return scan_enable_delay }
        {^input_} { return port_buffer }
        {^(rebuffer|split)[0-9]+$} { return setup_buffer }
        {^(wire|load_slew|max_cap|max_length)[0-9]+$} { return slew_buffer }
        {^eco_} { return eco_clock }
        {^(tie|TIE)} { return tie }
    }
    if {[string match TIE* $master]} { return tie }
    return other
}
set previous 4_cts
set changed_rows {}
set areas [dict create]
foreach stage [lrange $stages 1 end] {
    set counts [dict create]
    set masters [dict create]
    dict for {inst value} $cells($stage) {
        lassign $value master area type
        if {![dict exists $cells($previous) $inst]} {
            set kind [cell_kind $inst $master $type]
            if {$kind eq "filler"} continue
        } elseif {[lindex [dict get $cells($previous) $inst] 0] ne $master} {
            set kind resized
            set area [expr {$area - [lindex [dict get $cells($previous) $inst] 1]}]
        } else {
            continue
        }
        lappend changed_rows "$inst\t$kind"
        dict incr counts $kind
        dict lappend masters $kind $master
        set key [list $stage $kind]
        dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0) + $area}]
    }
    dict for {inst value} $cells($previous) {
        if {![dict exists $cells($stage) $inst]} { dict incr counts removed }
    }
    puts "$name: cells added or changed from $previous to $stage"
    puts [format "  %-18s %7s %10s  %s" kind cells area_um2 masters]
    foreach kind [lsort [dict keys $counts]] {
        set area [expr {[dict exists $areas [list $stage $kind]] ? [dict get $areas [list $stage $kind]] : 0}]
        set used {}
        if {[dict exists $masters $kind]} {
            foreach master [lsort -unique [dict get $masters $kind]] {
                lappend used "[regsub {_ASAP7_75t} $master {}] [llength [lsearch -all -exact [dict get $masters $kind] $master]]"
            }
        }
        puts [format "  %-18s %7d %10.2f  %s" $kind [dict get $counts $kind] $area [join $used {, }]]
    }
    set previous $stage
}

# Time both databases and trace every change
set handle [open $out/changed.txt w]
puts $handle [join $changed_rows "\n"]
close $handle
run_step estimate estimate.log DUMP=$out/estimate.slack LEVEL=$level BUILD=$build
run_step extracted extracted.log DUMP=$out/extracted.slack CHANGED=$out/changed.txt SERVED=$out/served.txt \
    TOUCHED=$out/touched.txt LEVEL=$level BUILD=$build

# Count the hold cells by the endpoint they serve
set served_counts [dict create]
foreach row [read_table $out/served.txt] {
    dict incr served_counts [lindex $row 1]
}
puts "$name: hold cells by the first endpoint they reach"
dict for {class count} $served_counts {
    puts [format "  %-12s %6d" $class $count]
}

# Collect the endpoints that a change reaches
set by_hold [dict create]
set by_any [dict create]
foreach row [read_table $out/touched.txt] {
    lassign $row pin kind
    dict set by_any $pin 1
    if {$kind eq "hold"} { dict set by_hold $pin 1 }
}

# Compare extracted with estimated slack per endpoint
foreach row [read_table $out/estimate.slack] {
    dict set estimate [lindex $row 0] [lindex $row 2]
}
set missing 0
set errors [dict create]
set served_slack [dict create]
foreach row [read_table $out/extracted.slack] {
    lassign $row pin class slack
    if {![dict exists $estimate $pin]} {
        incr missing
        continue
    }
    set error [expr {$slack - [dict get $estimate $pin]}]
    set record [list $error [dict get $estimate $pin] $slack $pin]
    if {[dict exists $by_hold $pin]} {
        dict lappend served_slack $class $slack
        dict lappend served_slack all $slack
    } else {
        dict lappend errors [list hold $class] $record
        dict lappend errors [list hold all] $record
    }
    if {![dict exists $by_any $pin]} {
        dict lappend errors [list any $class] $record
        dict lappend errors [list any all] $record
    }
}
puts "$name: $missing extracted endpoints have no estimate"
set handle [open $out/hold_error.txt w]
foreach scope {hold any} {
    set label [expr {$scope eq "hold" ? "no hold cell" : "no added or resized cell"}]
    puts "$name: extracted minus estimated hold slack at FF (ps), endpoints that $label reaches"
    puts [format "  %-12s %6s %7s %7s %7s %7s %7s %9s  %s" class count mean p1 p5 p50 worst "near_50ps" \
        "worst endpoint (estimate, extracted)"]
    foreach key [lsort [dict keys $errors]] {
        lassign $key key_scope class
        if {$key_scope ne $scope} continue
        set records [lsort -real -index 0 [dict get $errors $key]]
        set values {}
        set sum 0.0
        set near -
        foreach record $records {
            lappend values [lindex $record 0]
            if {$near eq "-" && [lindex $record 1] < 50.0} { set near [format %+.1f [lindex $record 0]] }
            set sum [expr {$sum + [lindex $record 0]}]
        }
        lassign [lindex $records 0] worst worst_estimate worst_extracted worst_pin
        set line [format "  %-12s %6d %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %9s  %s (%.1f, %.1f)" $class [llength $values] \
            [expr {$sum / [llength $values]}] [percentile $values 0.01] [percentile $values 0.05] \
            [percentile $values 0.5] $worst $near $worst_pin $worst_estimate $worst_extracted]
        puts $line
        puts $handle "$scope$line"
    }
}
close $handle

# Show how far the served endpoints end above zero
puts "$name: extracted hold slack at FF (ps) of the endpoints that hold cells reach"
puts [format "  %-12s %6s %7s %7s %7s %7s" class count worst p1 p5 p50]
foreach class [lsort [dict keys $served_slack]] {
    set values [lsort -real [dict get $served_slack $class]]
    puts [format "  %-12s %6d %7.1f %7.1f %7.1f %7.1f" $class [llength $values] [lindex $values 0] \
        [percentile $values 0.01] [percentile $values 0.05] [percentile $values 0.5]]
}
puts "CHECK PASS $name $level hold estimate error written to $out/hold_error.txt"

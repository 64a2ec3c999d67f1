# Clock insertion delay and skew

# Measures the late arrival at SS of the rising clk_core edge at every flop and SRAM clock pin of the flat design,
# counted from the clk_core port. The requirement binds insertion and skew; the specification's budgets between
# the levels are reported beside them.
set name clock_tree
source [file dirname [info script]]/flat_session.tcl
set clock_port [expr {[info exists ::env(PART_CLOCK)] ? $::env(PART_CLOCK) : "clk_core"}]
set limit_insertion 600.0
set limit_skew 100.0

# Time the design once
sta::worst_slack -max

# Return the late SS arrival of the rising clk_core edge at a pin, in ps
proc arrival_ps {pin} {
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            if {$corner ne "SS" || $clock ne "clk_core"} continue
            set time [expr {1e12 * [$path arrival]}]
            if {$found eq "" || $time > $found} { set found $time }
        }
        $paths finish
    }
    return $found
}

# Collect the sinks: flops and SRAM clock pins, clock gates left out
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell eq "fakeram_256x64"} continue
    lappend sinks $pin
}
set macros 0
foreach instance [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    lappend sinks [get_pins [get_full_name $instance]/clk]
    incr macros
}
puts "$name: [llength $sinks] sinks, $macros of them SRAM clock pins"
if {[llength $sinks] == 0} { fail "no clock sink found" }

# Measure every sink
set unclocked 0
foreach pin $sinks {
    set time [arrival_ps $pin]
    if {$time eq ""} {
        incr unclocked
        if {$unclocked <= 5} { puts "$name: no propagated clk_core at [get_full_name $pin]" }
        continue
    }
    set full [get_full_name $pin]
    set owner top
    foreach partition $partitions {
        if {[string first "[get_full_name $partition]/" $full] == 0} { set owner [get_full_name $partition] }
    }
    set is_macro [expr {[get_property [$pin instance] ref_name] eq "fakeram_256x64"}]
    dict lappend arrivals $owner [list $time $full $is_macro]
}
if {$unclocked} { fail "$unclocked sinks see no propagated clk_core at SS" }

# Report the earliest and latest sinks
set all {}
dict for {owner items} $arrivals { set all [concat $all $items] }
set all [lsort -real -index 0 $all]
foreach item [concat [lrange $all 0 2] [lrange $all end-2 end]] {
    puts "$name: [format %7.1f [lindex $item 0]] ps [lindex $item 1]"
}
set earliest [lindex $all 0 0]
set latest [lindex $all end 0]
set skew [expr {$latest - $earliest}]
puts "$name: insertion [format %.1f $earliest] to [format %.1f $latest] ps, skew [format %.1f $skew] ps"

# Report the budgets between the levels
# Each partition pin is taken at the first cell input inside the partition on its clock net.
set pin_times {}
foreach partition $partitions {
    set instance [get_full_name $partition]
    set first ""
    foreach pin [get_pins -of_objects [get_nets $instance/$clock_port]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
        set time [arrival_ps $pin]
        if {$time ne "" && ($first eq "" || $time < $first)} { set first $time }
    }
    if {$first eq ""} { fail "no clock arrival at the pin of $instance" }
    lappend pin_times $first
    set times [lmap item [dict get $arrivals $instance] { lindex $item 0 }]
    set flops [lmap item [dict get $arrivals $instance] { if {[lindex $item 2]} continue; lindex $item 0 }]
    set rams [lmap item [dict get $arrivals $instance] { if {![lindex $item 2]} continue; lindex $item 0 }]
    set inside [expr {[tcl::mathfunc::max {*}$times] - $first}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set lead [expr {[llength $rams] && [llength $flops] ? [tcl::mathfunc::min {*}$flops] - [tcl::mathfunc::min {*}$rams] : 0.0}]
    puts "$name: $instance pin [format %.1f $first] ps (budget 200), inside [format %.1f $inside] ps (budget 240),\
        skew [format %.1f $spread] ps (budget 50), SRAM lead [format %.1f $lead] ps (budget 20)"
}
if {[llength $pin_times]} {
    puts "$name: partition pins [format %.1f [tcl::mathfunc::min {*}$pin_times]] to\
        [format %.1f [tcl::mathfunc::max {*}$pin_times]] ps, spread\
        [format %.1f [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]] ps"
}
if {$design eq "wfbp_top" && [dict exists $arrivals top]} {
    set times [lmap item [dict get $arrivals top] { lindex $item 0 }]
    puts "$name: top registers [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps,\
        spread [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] ps (budget 30 with the partition pins)"
}
if {$design eq "wfbp_part"} {
    puts "$name: partition alone, insertion [format %.1f $latest] ps (budget 240), skew [format %.1f $skew] ps (budget 50)"
}

# Give the verdict
set text "$design insertion [format %.1f $latest] ps against $limit_insertion, skew [format %.1f $skew] ps against $limit_skew"
if {$latest > $limit_insertion || $skew > $limit_skew} {
    puts "CHECK FAIL $name $text"
    exit 1
}
puts "CHECK PASS $name $text"

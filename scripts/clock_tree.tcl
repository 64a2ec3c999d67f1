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

# Return the late SS arrival of each clock's rising edge at a pin, in ps
proc arrivals_ps {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            if {$corner ne "SS"} continue
            set time [expr {1e12 * [$path arrival]}]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
        }
        $paths finish
    }
    return $found
}

# Return the late SS arrival of the rising clk_core edge at a pin, in ps
proc arrival_ps {pin} {
    set found [arrivals_ps $pin]
    return [expr {[dict exists $found clk_core] ? [dict get $found clk_core] : ""}]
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
# A sink on another clock only (clk_reg) is not bound by the clk_core limits. A sink whose clock pin the case
# analysis and tie cells hold constant never sees an edge, such as the result skid buffer of the first partition
# in a row, whose input is tied off. Both are counted and left out; any other sink without clk_core fails.
set unclocked 0
set held 0
set other_clocks {}
set arrivals {}
foreach pin $sinks {
    set found [arrivals_ps $pin]
    if {![dict exists $found clk_core]} {
        if {[dict size $found]} {
            foreach clock [dict keys $found] { dict incr other_clocks $clock }
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr held
        } else {
            incr unclocked
            if {$unclocked <= 5} { puts "$name: no propagated clk_core at [get_full_name $pin]" }
        }
        continue
    }
    set time [dict get $found clk_core]
    set full [get_full_name $pin]
    set owner top
    foreach partition $partitions {
        if {[string first "[get_full_name $partition]/" $full] == 0} { set owner [get_full_name $partition] }
    }
    set is_macro [expr {[get_property [$pin instance] ref_name] eq "fakeram_256x64"}]
    dict lappend arrivals $owner [list $time $full $is_macro]
}
dict for {clock count} $other_clocks { puts "$name: $count sinks on $clock only, left out" }
if {$held} { puts "$name: $held sinks with a clock pin held constant, left out" }
if {$unclocked} { fail "$unclocked sinks see no propagated clk_core at SS" }
if {![dict size $arrivals]} { fail "no sink sees clk_core" }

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
# The partition alone counts from its own clock pin, so its figures are only its share of the flat ones.
set verdict [expr {$latest > $limit_insertion || $skew > $limit_skew ? "FAIL" : "PASS"}]
set scope [expr {$design eq "wfbp_top" ? "wfbp_top flat" : "$design alone"}]
puts "RESULT\t$name\t$scope\tinsertion [format %.1f $earliest] to [format %.1f $latest] ps, skew [format %.1f $skew] ps,\
    [llength $all] sinks\tinsertion [format %.0f $limit_insertion] ps, skew [format %.0f $limit_skew] ps\t$verdict"
set text "$design insertion [format %.1f $latest] ps against $limit_insertion, skew [format %.1f $skew] ps against $limit_skew"
if {$verdict eq "FAIL"} {
    puts "CHECK FAIL $name $text"
    exit 1
}
puts "CHECK PASS $name $text"

# wfbp_top clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the tree on M5 to M7 at double spacing
# Double width is no legal width there: the kit's width tables allow 0.024 or 0.120 um on M5 and 0.032 or 0.160 um
# on M6 and M7.
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064 M7 0.064} -width {M5 0.024 M6 0.032 M7 0.032}

# Read the partitions' own insertion delay from the slow view
# The finished partition's view gives the clock-tree paths from clk_core to its registers and SRAMs, and the top
# balances against their middle. The placed abstract was timed with an ideal clock, so its arcs hold no insertion
# delay and its clock-tree paths are those of the unbuffered net.
proc clock_tree_path {library pin} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock: no pin $pin in $library"
    }
    set paths {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\[^;\]*?values\\(\"(\[-0-9.\]+)\""
        if {![regexp -start $start $pattern $text -> delay]} {
            error "clock: no ${kind}_clock_tree_path on $pin in $library"
        }
        lappend paths $delay
    }
    return $paths
}
if {$setup(block_clock_ideal)} {
    set insertion 0.0
    puts "clock: the partition view has an ideal clock, so its pins balance with the top's registers"
} else {
    lassign [clock_tree_path [lindex $setup(block_lib,SS) 0] clk_core] earliest latest
    set insertion [expr {($earliest + $latest) / 2.0}]
    puts "clock: partition insertion [format %.1f $earliest] to [format %.1f $latest] ps, balancing against [format %.1f $insertion] ps"
}

# Put a clock buffer before some loads and return its input pin
# insert_buffer appends a number to the name that it is given, so the buffer is found again through a load.
proc add_buffer {name cell loads x y} {
    insert_buffer -buffer_cell $cell -load_pins $loads -location "$x $y" -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]
    [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $driver]]] setSigType CLOCK
    return [get_full_name [get_cells -of_objects $driver]]/A
}

# Find a pin's location in microns
proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Sort the sinks of clk_core: partition pins, and registers in the west strip, the east strip and the channels
# Each group of registers gets a tree of its own below a tap, so the tree builder leaves the trunk as it stands.
set core_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set partitions {}
set registers {}
set centres {}
set crossing_y 0.0
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [list $x $y $name]
        set crossing_y [expr {$crossing_y + $y}]
        continue
    }
    if {$x < $setup(west_strip_um)} {
        set group west
    } elseif {$x > $die_width - $setup(channel_um)} {
        set group east
    } else {
        set group channel
    }
    dict lappend registers $group $name
    if {![dict exists $centres $group]} { dict set centres $group {0.0 0.0} }
    lassign [dict get $centres $group] sum_x sum_y
    dict set centres $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
if {[llength $partitions] != 8} {
    error "clock: found [llength $partitions] partition clock pins, expected 8"
}
set crossing_y [expr {$crossing_y / 8}]
dict for {group names} $registers {
    lassign [dict get $centres $group] sum_x sum_y
    dict set centres $group [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
    puts "clock: [llength $names] registers in the $group group, centred at [format {%.1f %.1f} {*}[dict get $centres $group]] um"
}
set partition_pins [lmap pin $partitions {lindex $pin 2}]
set all_sinks [concat $partition_pins {*}[dict values $registers]]

# Run the trunk from the clock pin up the central channel to the crossing of the central channels
# A repeater stands about every trunk step.
set steps [expr {max(1, round($crossing_y / $setup(clock_trunk_step_um)))}]
for {set step 0} {$step <= $steps} {incr step} {
    set y [expr {1.0 + $step * ($crossing_y - 1.0) / $steps}]
    set cell [expr {$step == 0 ? $tech(clock_root) : $tech(clock_tree)}]
    add_buffer clock_trunk_$step $cell $all_sinks $trunk_x $y
}

# Branch to the partitions: west and east halves, then one buffer a column between its two pins
set partition_heads {}
foreach side {west east} {
    set columns {}
    foreach pin $partitions {
        lassign $pin x y name
        if {($x < $trunk_x) == ($side eq "west")} { dict lappend columns [format %.3f $x] $name }
    }
    set loads [concat {*}[dict values $columns]]
    set half_x [expr {([tcl::mathfunc::min {*}[dict keys $columns]] + [tcl::mathfunc::max {*}[dict keys $columns]]) / 2.0}]
    lappend partition_heads [add_buffer clock_partitions_$side $tech(clock_tree) $loads $half_x $crossing_y]
    set column 0
    dict for {x names} $columns {
        add_buffer clock_column_${side}_[incr column] $tech(clock_tree) $names $x $crossing_y
    }
}

# Branch to each group's tap along the channels, first across and then along, with a repeater every trunk step
# The tree builder skips a net that a buffer of its own list drives, so each tap is the larger root buffer, which
# the builder is not given.
set taps {}
set group_heads {}
dict for {group loads} $registers {
    lassign [dict get $centres $group] x y
    set across [expr {$x - $trunk_x}]
    set along [expr {$y - $crossing_y}]
    set length [expr {abs($across) + abs($along)}]
    set steps [expr {max(1, round($length / $setup(clock_trunk_step_um)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set run [expr {$step * $length / $steps}]
        if {$run <= abs($across)} {
            set point [list [expr {$trunk_x + ($across < 0 ? -$run : $run)}] $crossing_y]
        } else {
            set rest [expr {$run - abs($across)}]
            set point [list $x [expr {$crossing_y + ($along < 0 ? -$rest : $rest)}]]
        }
        set cell [expr {$step == $steps ? $tech(clock_root) : $tech(clock_tree)}]
        set head [add_buffer clock_${group}_$step $cell $loads {*}$point]
        if {$step == 1} { dict set group_heads $group $head }
    }
    lappend taps [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
}

# Build the register trees below the taps, and clk_reg's own tree to the register block
clock_tree_synthesis -clk_nets [concat $taps [[[$block findBTerm clk_reg] getNet] getName]] \
    -buf_list $tech(clock_buffers) -root_buf $tech(clock_tree) -tree_buf $tech(clock_tree) \
    -sink_clustering_enable -sink_clustering_buffer $tech(clock_leaf) -sink_clustering_size $setup(cts_cluster_size) \
    -sink_clustering_max_diameter $setup(cts_cluster_diameter_um) -balance_levels -apply_ndr none -no_insertion_delay
set_propagated_clock [all_clocks]

# Find the mean slow arrival over some pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin [get_pins $pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay the partitions or a group until the partition pins lead each group's registers by the insertion delay
# Delay can only be added, so the latest of the partitions' registers and the groups' sets the target. Each step puts
# one delay buffer at the head of every branch that is early by more than the balance tolerance. The target stays
# that of the first pass: a buffer adds about twice the tolerance, and a target raised by each overshoot climbed
# 100 ps in 19 steps.
set delays 0

# Latest mean arrival of each register group
# Behind the finished partition's view, its registers are clocked about 480 ps after the clock pin (220 ps of trunk,
# 260 ps inside), later than the ports allow: vox_ data must leave the collector by 470 ps, and proj_ data holds for
# 450 ps into the distributor. The groups follow the partitions up to these limits; the chain and result hops
# between them take the difference out of their hold and setup slack.
# The east limit stands where the vox_ outputs keep their functional setup and also meet hold in shift, where they
# count from the mean arrival at the port registers. At 360 ps (two delay steps; about 300 ps routed at SS) the
# routed top kept 54 ps of vox_ setup at SS, but missed shift output hold by up to 14.0 ps at FF and the port
# registers' 50 ps skew by 9.8 ps at SS (the top's sign-off at flow commit 1bfe8f7). Two more steps, about 22 ps
# each at SS on the routed tree and 15 ps at FF, cover both and leave the vox_ outputs about 10 ps of setup.
set group_limits {west 430 east 414 channel 430}
while {1} {
    estimate_parasitics -placement
    set arrivals [dict create partitions [expr {[mean_arrival $partition_pins] + $insertion}]]
    dict for {group loads} $registers {
        dict set arrivals $group [mean_arrival $loads]
    }
    if {$delays == 0} { set target [tcl::mathfunc::max {*}[dict values $arrivals]] }
    set line "clock: partition pins at [format %.1f [expr {[dict get $arrivals partitions] - $insertion}]] ps"
    dict for {group loads} $registers {
        append line ", $group registers at [format %.1f [mean_arrival $loads]] ps"
    }
    puts $line
    set early {}
    dict for {branch arrival} $arrivals {
        set limit [expr {[dict exists $group_limits $branch] ? min($target, [dict get $group_limits $branch]) : $target}]
        if {$arrival < $limit - $setup(clock_balance_ps)} { lappend early $branch }
    }
    if {![llength $early]} break
    if {$delays >= $setup(clock_delay_limit)} {
        error "clock: no balance after $delays delay steps"
    }
    incr delays

    # Delay each early branch by one buffer at its head
    foreach branch $early {
        if {$branch eq "partitions"} {
            set partition_heads [list [add_buffer clock_delay_partitions_$delays $tech(clock_leaf) $partition_heads \
                $trunk_x [expr {$crossing_y + 1.08 * $delays}]]]
        } else {
            set head [dict get $group_heads $branch]
            lassign [pin_location $head] x y
            dict set group_heads $branch [add_buffer clock_delay_${branch}_$delays $tech(clock_leaf) $head $x [expr {$y + 1.08}]]
        }
    }
}
puts "clock: $delays delay steps"

# Give the trunk and branches in the channels the double-spacing rule
# The hops into the partition pins and the trees below the taps keep the default rule. Global routing counted a
# double-spaced net 200 times over in every gcell with fewer free tracks than the rule needs, beside a partition pin
# or in the strips, and took the rule off one such net only after each 50 rounds of rerouting.
set pin_nets [lmap pin $partition_pins { get_full_name [get_nets -of_objects [get_pins $pin]] }]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || ![string match clock_* $name] || $name in $pin_nets} continue
    assign_ndr -ndr clock_double -net $name
}

# wfbp_top scan chains

set block [ord::get_db_block]
set core_net [[$block findBTerm clk_core] getNet]
set register_net [[$block findBTerm clk_reg] getNet]

# Sort the scan flops by clock domain, with their centres
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $core_net} {
        lappend core_flops $flop
    } elseif {$clock eq $register_net} {
        lappend register_flops $flop
    } else {
        error "scan: [$inst getName] is clocked by neither clk_core nor clk_reg"
    }
}
puts "scan: [llength $core_flops] flops on clk_core, [llength $register_flops] on clk_reg"

# Order one chain
# The chain runs north along the west half of its flops and back south along the east half, so that it starts and
# ends near the scan pins on the south edge. A synchronizer's first stage never ends a chain, since the chain would
# then capture a value that is not yet settled: such a flop moves to the front.
proc order_chain {flops} {
    set flops [lsort -real -index 0 $flops]
    set half [expr {[llength $flops] / 2}]

    # Turn at a gap of more than 50 um in x instead, so that a chain with flops in both strips crosses the die once
    # The median of chain 66 lay in the east strip, and its northbound half hopped 85 times between the strips.
    set widest 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set gap [expr {[lindex $flops $index 0] - [lindex $flops $index-1 0]}]
        if {$gap > $widest} {
            set widest $gap
            set turn $index
        }
    }
    if {$widest > 50 * [$::block getDbUnitsPerMicron]} {
        set half $turn
    }
    set order [concat [lsort -real -increasing -index 1 [lrange $flops 0 $half-1]] \
        [lsort -real -decreasing -index 1 [lrange $flops $half end]]]
    while {[regexp {sync\W+stage1} [[lindex $order end 2] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return [lmap flop $order {lindex $flop 2}]
}

# Link scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
# Every SDFH stage inverts, since the kit's scan flop has only QN.
proc stitch_chain {chain order report} {
    global block setup
    if {[llength $order] > $setup(scan_max_length)} {
        error "scan: chain $chain has [llength $order] flops, over $setup(scan_max_length)"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        puts $report "$chain $position [$inst getName]"
        incr position
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    $output disconnect
    $output connect $net
    return [llength $order]
}

# Cut the core flops into vertical strips of equal count, west to east, and give clk_reg its own chain
file mkdir $out/reports
set report [open $out/reports/scan_chains.txt w]
puts $report "# chain position instance; scan_in\[chain\] feeds position 0, scan_out\[chain\] is the last QN, every stage inverts"
set core_flops [lsort -real -index 0 $core_flops]
set count [llength $core_flops]
set chains [expr {$setup(scan_chains) - 1}]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    set strip [lrange $core_flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    lappend lengths [stitch_chain [expr {$setup(scan_first_chain) + $index}] [order_chain $strip] $report]
}
lappend lengths [stitch_chain [expr {$setup(scan_first_chain) + $chains}] [order_chain $register_flops] $report]
close $report
puts "scan: chains from scan_in\[$setup(scan_first_chain)\], lengths $lengths"

# Remove tie cells left without a load
# The RTL ties the top's scan_out bits low until the chains are stitched.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            puts "scan: removing unloaded tie cell [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            break
        }
    }
}

# Scan chain stitching
# The caller sets scan_by_clock: 0 after placement, 1 after the clock tree, when each leaf cluster of the tree is
# kept whole in one chain, so that neighbours in a chain share a leaf and need no hold buffer between them. The
# order goes to reports/scan_chains.txt, the latest, and to a copy for the stage.

set block [ord::get_db_block]
set chains $setup(scan_chains)

# Undo an earlier stitching
# SI pins are freed and each scan_out port gets a net of its own; buffers that only served the old chains are
# removed below with the other unloaded cells.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        error "scan: no port scan_out\[$chain\]"
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer ne "NULL"} {
        odb::dbInst_destroy $buffer
    } else {
        $output disconnect
        $output connect [odb::dbNet_create $block "scan_out_$chain"]
    }
}

# Collect the scan flops with their centres and groups
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [expr {$scan_by_clock ? [[[$inst findITerm CLK] getNet] getName] : [$inst getName]}]
    dict lappend groups $group [list $x $y $inst]
}
# Cut groups larger than a tree leaf, such as a whole gated net before the tree, into pieces from south to north
set piece 32
set count 0
set clusters {}
dict for {group members} $groups {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $piece} {
        set part [lrange $members $first [expr {$first + $piece - 1}]]
        set sx 0.0
        foreach member $part { set sx [expr {$sx + [lindex $member 0]}] }
        lappend clusters [list [expr {$sx / [llength $part]}] $part]
        incr count [llength $part]
    }
}
if {$count == 0} {
    error "scan: no scan flops to stitch"
}

# Cut the core into vertical strips of about equal flop count, west to east
# Each chain runs south along the west half of its strip and back north along the east half, so it starts and ends
# near the scan pins on the north edge. Every SDFH stage inverts, since the kit's scan flop has only QN.
set clusters [lsort -real -index 0 $clusters]
set strips {}
set strip {}
set filled 0
foreach cluster $clusters {
    lappend strip $cluster
    incr filled [llength [lindex $cluster 1]]
    if {$filled >= ([llength $strips] + 1) * $count / $chains && [llength $strips] < $chains - 1} {
        lappend strips $strip
        set strip {}
    }
}
lappend strips $strip
file mkdir $out/reports
set order_file $out/reports/scan_chains_[expr {$scan_by_clock ? "tree" : "placement"}].txt
set report [open $order_file w]
puts $report "# chain position instance; scan_in\[chain\] feeds position 0, scan_out\[chain\] is the last QN, every stage inverts"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops {}
    foreach cluster [lindex $strips $chain] {
        set members [lindex $cluster 1]
        set y 0.0
        foreach member $members { set y [expr {$y + [lindex $member 1]}] }
        lappend flops [list [lindex $cluster 0] [expr {$y / [llength $members]}] $members]
    }
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach cluster [lsort -real -decreasing -index 1 [lrange $flops 0 $half-1]] {
        lappend order {*}[lsort -real -decreasing -index 1 [lindex $cluster 2]]
    }
    foreach cluster [lsort -real -increasing -index 1 [lrange $flops $half end]] {
        lappend order {*}[lsort -real -increasing -index 1 [lindex $cluster 2]]
    }
    if {[llength $order] > $setup(scan_max_length)} {
        error "scan: chain $chain has [llength $order] flops, over $setup(scan_max_length)"
    }

    # Link scan_in to the first SI, each QN to the next SI, and the last QN to scan_out through a buffer
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        error "scan: no port scan_in\[$chain\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        puts $report "$chain $position [string map {\\ ""} [$inst getName]]"
        incr position
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech(port_buffer)] "scan_out_buffer_$chain"]
    lassign [[lindex $order end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $net }
        if {[$pin isOutputSignal]} { $pin connect [[$block findBTerm "scan_out\[$chain\]"] getNet] }
    }
    lappend lengths [llength $order]
}
close $report
file copy -force $order_file $out/reports/scan_chains.txt
puts "scan: $chains chains by [expr {$scan_by_clock ? "clock leaf" : "location"}], lengths $lengths"

# Remove cells left without a load: tie cells that held scan_out low, and buffers of an earlier stitching
set removed 0
while {1} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        # The tree builder's dummy loads have no output net and stay
        set unloaded 1
        set nets {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            lappend nets $net
            if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set unloaded 0 }
        }
        if {!$unloaded} continue
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr found
    }
    if {$found == 0} break
    incr removed $found
}
puts "scan: removed $removed unloaded cells"

# Scan chain stitching

set block [ord::get_db_block]
set chains $setup(scan_chains)

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count == 0} {
    error "scan: no scan flops to stitch"
}

# Cut the core into vertical strips of equal flop count, west to east
# Each chain runs south along the west half of its strip and back north along the east half, so it starts and ends
# near the scan pins on the north edge. Every SDFH stage inverts, since the kit's scan flop has only QN.
set flops [lsort -real -index 0 $flops]
file mkdir $out/reports
set report [open $out/reports/scan_chains.txt w]
puts $report "# chain position instance; scan_in\[chain\] feeds position 0, scan_out\[chain\] is the last QN, every stage inverts"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -real -decreasing -index 1 [lrange $strip 0 $half-1]] \
        [lsort -real -increasing -index 1 [lrange $strip $half end]]]
    if {[llength $order] > $setup(scan_max_length)} {
        error "scan: chain $chain has [llength $order] flops, over $setup(scan_max_length)"
    }

    # Link scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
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
    foreach flop $order {
        set inst [lindex $flop 2]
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
    lappend lengths [llength $order]
}
close $report
puts "scan: $chains chains, lengths $lengths"

# Remove tie cells left without a load
# The RTL ties scan_out low until the chains are stitched.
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

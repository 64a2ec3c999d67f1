# Flat timing of one mode and corner

set name flat_timing
source [file dirname [info script]]/flat_session.tcl

# Report worst and total slack
# A missed check counts as a failing slack.
set failed {}
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    puts "FLAT $mode $corner $check wns_ps [format %.1f $worst] tns_ps [format %.1f $total]"
    if {$worst < 0} { lappend failed "$check [format %.1f $worst] ps" }
    lappend figures "$check [format %.1f $worst] ps (TNS [format %.1f $total])"
}
set scope [expr {$design eq "wfbp_top" ? "wfbp_top flat" : "$design alone"}]
puts "RESULT\t$name $mode $corner\t$scope\t[join $figures {, }]\tWNS 0 ps\t[expr {[llength $failed] ? "FAIL" : "PASS"}]"

# Show the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -fields {fanout cap slew}

# Give the verdict
if {[llength $failed]} {
    puts "CHECK FAIL $name $mode $corner [join $failed {, }]"
    exit 1
}
puts "CHECK PASS $name $mode $corner every setup and hold slack is met"

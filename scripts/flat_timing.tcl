# Flat timing of one mode

set name flat_timing
source [file dirname [info script]]/flat_session.tcl

# Report worst and total slack per corner
# A missed check counts as a failing slack.
set failed {}
foreach corner {SS FF} {
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack -$side -corner $corner]
        set total [sta::total_negative_slack -$side -corner $corner]
        puts "FLAT $mode $corner $check wns_ps [format %.1f $worst] tns_ps [format %.1f $total]"
        if {$worst < 0} { lappend failed "$check $corner [format %.1f $worst] ps" }
    }
}

# Show the worst paths
report_checks -path_delay max -corner SS -group_path_count 3 -format end
report_checks -path_delay min -corner SS -group_path_count 3 -format end
report_checks -path_delay min -corner FF -group_path_count 3 -format end
report_checks -path_delay max -corner SS -fields {fanout cap slew}

# Give the verdict
if {[llength $failed]} {
    puts "CHECK FAIL $name $mode [join $failed {, }]"
    exit 1
}
puts "CHECK PASS $name $mode every slack at SS and FF is met"

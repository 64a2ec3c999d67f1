# Four-block timing from the top's views

set views $::env(VIEWS)
set here tests/integration

# Read the top's timing views, SS for setup and FF for hold
define_corners ss ff
foreach corner {ss ff} {
    puts "integration: reading $views/wfbp_top_$corner.lib"
    read_liberty -corner $corner $views/wfbp_top_$corner.lib
}

# Link the wrapper and read its constraints
puts "integration: linking $here/wfbp_quad.v"
read_verilog $here/wfbp_quad.v
link_design wfbp_quad
set blocks [get_cells u_wfbp*]
if {[llength $blocks] != 4} {
    puts "TIMING FAIL: [llength $blocks] wfbp_top instances linked, not 4"
    exit 1
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$here/wfbp_quad.sdc"}]
puts "integration: reading $sdc"
read_sdc $sdc

# Count the block's arcs by role
foreach corner {ss ff} {
    set cell [lindex [get_lib_cells wfbp_top_$corner/wfbp_top] 0]
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    puts "integration: wfbp_top_$corner arcs: [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            puts "TIMING FAIL: wfbp_top_$corner has no $role arc"
            exit 1
        }
    }
}

# Find the worst slack of one group of paths
# Returns the slack in ps and the endpoint, or an empty list when no path is constrained.
proc worst {path_delay corner args} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} continue
        set slack_ps $slack
        if {![llength $found] || $slack_ps < [lindex $found 0]} {
            set found [list $slack_ps [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

# Time each group of ports and the chain hops
# The projection and voxel ports are budgeted from the block's clock pin, as the views count, so their setup at SS and
# hold at FF are judged. The register and scan ports are budgeted from the block's mean clock arrival, which the
# views don't give; their slack against the pin is printed as the margin that the integrator's drivers must meet.
set groups [list \
    "projection inputs" 1 [list -from [get_ports {proj_valid proj_data* proj_tag*}]] \
    "proj_ready outputs" 1 [list -to [get_ports proj_ready*]] \
    "vox_tready inputs" 1 [list -from [get_ports vox_tready*]] \
    "vox_ outputs" 1 [list -to [get_ports {vox_tvalid* vox_tlast* vox_tdata* vox_tid* vox_tuser*}]] \
    "register inputs" 0 [list -from [get_ports {reg_req* reg_we reg_addr* reg_wdata*}]] \
    "register outputs" 0 [list -to [get_ports {reg_ack* reg_rdata*}]] \
    "scan inputs" 0 [list -from [get_ports {scan_en scan_in*}]] \
    "scan outputs" 0 [list -to [get_ports scan_out*]] \
    "scan hops between blocks" 0 [list -through [get_nets scan_hop_*]]]
set failed 0
foreach {name judged selection} $groups {
    set line "integration: $name:"
    foreach {label path_delay corner} {setup max ss hold min ff hold min ss} {
        set result [worst $path_delay $corner {*}$selection]
        if {![llength $result]} {
            append line " no constrained $label path at [string toupper $corner],"
            set failed 1
            continue
        }
        lassign $result slack endpoint
        append line [format " %s %+.1f ps at %s (%s)," $label $slack [string toupper $corner] $endpoint]
        if {$judged && $slack < 0 && !($label eq "hold" && $corner eq "ss")} {
            set failed 1
        }
    }
    puts "[string trimright $line ,][expr {$judged ? {} : { (not judged)}}]"
}

# Report the worst paths and what is left unconstrained
report_checks -path_delay max -corner ss -format full_clock_expanded
report_checks -path_delay min -corner ff -format full_clock_expanded
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

if {$failed} {
    puts "TIMING FAIL: a group is unconstrained, or a pin-budgeted port misses setup at SS or hold at FF"
    exit 1
}
puts "TIMING PASS: every group is constrained, and the pin-budgeted ports of the four blocks meet setup at SS and hold at FF"

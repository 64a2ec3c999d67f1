# Shared stage setup

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set flow_dir $::env(FLOW_DIR)
source $::env(TECH_DIR)/tech.tcl
source $flow_dir/$level/setup.tcl

# Read technology, cells and macros
# The kit's Liberty has output timing groups that OpenSTA ignores (STA-1212), and each corner reads the same SRAM
# library name (STA-1140).
proc read_views {} {
    global tech setup
    suppress_message STA 1212
    suppress_message STA 1140
    foreach lef [concat $tech(lef) $tech(macro_lef) $setup(block_lef)] {
        read_lef $lef
    }

    # Time at the slow and fast corners; the SRAM has only its typical view
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat $tech(lib,$corner) $tech(macro_lib,$corner) $setup(block_lib,$corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Load the previous stage's database
proc load_stage {odb} {
    global out
    read_views
    read_db $out/$odb
    read_constraints
}

# Read the flow constraints
# The flow reads the functional mode with scan_en free, so shift paths get their hold repair too. Its own paths into
# the scan flops' and clock gates' test enables are false in the flow alone: sign-off holds scan_en by case analysis
# in both modes, and the paths would otherwise rule timing-driven placement and repair. The checks read the SDC bare.
proc read_constraints {{bare 0}} {
    global setup
    read_sdc $setup(sdc)
    if {!$bare} {
        set_false_path -from [get_ports scan_en]
    }
}

# Set layers, estimation RC and cell choices
proc set_flow_options {} {
    global tech level setup
    source $::env(TECH_DIR)/rc.tcl
    set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
    set_dont_use $tech(dont_use)
    set_max_fanout $setup(max_fanout) [current_design]

    # Keep the delay cells for hold repair, which frees them; repair would take them for buffers
    set_dont_use [get_lib_cells HB*]
}

# Repair hold at both corners with the hold buffers alone
proc repair_hold {} {
    global tech setup
    set other_buffers {}
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {[regexp {^(BUF|HB)} $name] && $name ni $tech(hold_buffers)} { lappend other_buffers $cell }
    }
    set_dont_use $other_buffers
    unset_dont_use [get_lib_cells $tech(hold_buffers)]
    repair_timing -hold -hold_margin $setup(hold_margin_ps)
    set_dont_use [get_lib_cells HB*]
    unset_dont_use $other_buffers
    set_dont_use $tech(dont_use)
}

# Put a cell between an input port and all that it drives
# insert_buffer crashes on a port's net (SIGSEGV in makeNewInstName), so the cell is made in the database.
proc buffer_input {port master name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set net [$bterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [$box xCenter] [$box yCenter]
    $cell setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $buffered }
    }
}

# Write the stage's database and a timing summary
proc write_stage {name} {
    global out
    write_db $out/$name.odb
    report_stage $name
}

# Count instances of each threshold flavor
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $slvt $total]
}

# Report slack, area and flavors
proc report_stage {name} {
    global out tech
    file mkdir $out/reports
    set report [open $out/reports/$name.txt w]
    lassign [slvt_share] slvt total
    set share [expr {$total ? double($slvt) / $total : 0.0}]
    set lines [list \
        "stage $name" \
        "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
        "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]" \
        "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]" \
        "design_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]" \
        "utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]" \
        "instances $total" \
        "slvt_share [format %.3f $share] cap $tech(slvt_cap)"]
    foreach line $lines {
        puts $report $line
        puts "report: $line"
    }
    close $report
    if {$share > $tech(slvt_cap)} {
        puts "report: SLVT share [format %.3f $share] is over the cap $tech(slvt_cap)"
    }
}

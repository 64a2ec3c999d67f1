# Supply checks

# Join supply pins and check that none is left open
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Before legalisation, cells are not on the rails yet: check the fixed grid and macros alone
proc check_supplies {{floorplanning 0}} {
    connect_supplies
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr open
            }
        }
    }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    if {$open} {
        error "supply: $open supply pins unconnected"
    }
    puts "supply: every supply pin connected, VDD and VSS grids pass"
}

# Routed ECO stage
source $::env(FLOW_DIR)/lib/common.tcl
load_stage 5_route.odb
set_flow_options
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the nets that the router left with markers
set marked {}
set handle [open $out/reports/route_drc.rpt]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name in {VDD VSS}} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} {
            puts "eco: no net $name in the database"
            exit 1
        }
        if {[lsearch -exact $marked $net] < 0} { lappend marked $net }
    }
}
close $handle
puts "eco: [llength $marked] nets with router markers"

# Route the marked nets again from their guides
# Only their wires go; cells, fill and the other wires stay. A reroute that also took out and put back the fill
# cells met the old wires everywhere (414,920 markers at half of its first pass).
if {[llength $marked]} {
    foreach net $marked {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    source $flow_dir/lib/supply.tcl
    connect_supplies
    detailed_route -output_drc $out/reports/eco_drc.rpt -output_maze $out/reports/eco_maze.log -verbose 1 \
        -droute_end_iter 20
    check_supplies
} else {
    set handle [open $out/reports/eco_drc.rpt w]
    close $handle
}

write_stage 5_eco

# Netlist and parasitics of one stage

# A routed stage is extracted with the kit's rules, as sign-off does; an earlier one gets the flow's placement
# estimate, so the flat checks can run on whatever stage exists.
set level $::env(LEVEL)
set stage $::env(STAGE)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/checks/views"}]/$level
set database $build/$level/$stage.odb
if {![file exists $database]} {
    puts "write_views: no database $database"
    exit 1
}
file mkdir $out

# Read the database
puts "write_views: reading $database"
read_db $database
set block [ord::get_db_block]
set db_tech [ord::get_db_tech]

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$stage.v

# Find whether the stage is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Extract or estimate
if {$routed} {
    puts "write_views: extracting the routed $stage"
    # The rules hold no cut resistance, and the flow's set_layer_rc has written its own into the database.
    foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$db_tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
    write_spef $out/$stage.spef
} else {
    puts "write_views: $stage is not routed, estimating from placement"
    source $::env(TECH_DIR)/tech.tcl
    foreach lib $tech(lib,SS) { read_liberty $lib }
    read_liberty $tech(macro_lib,SS)
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
    }
    source $::env(TECH_DIR)/rc.tcl
    set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
    estimate_parasitics -placement -spef_file $out/$stage.spef
}
puts "write_views: wrote $out/$stage.v and $out/$stage.spef"

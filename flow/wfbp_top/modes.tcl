# wfbp_top: both sign-off modes in one timing session
#
# Sign-off times the top in two modes: func, with scan_en held low, and shift, at 10 ns with scan_en free, scan_mode
# high, the resets as ordinary inputs and every port at 40% of the period from the mean clock arrival. The library
# stages read the functional constraints alone, so the routed top met its func hold and failed what only the shift
# mode times: reset removal and hold at the ports (-35.9 ps at SS in the top's sign-off at flow commit 7867ea1),
# and the scan enable's paths, which no stage had timed. From the tree on, the top's stages time both modes at once
# as scenes, so that repair sees both: the functional scenes keep the corner names (SS, TT, FF) that the stages use,
# and each shift scene is shift_CORNER.

# The sign-off constraint files of each mode, as sign-off reads them
proc mode_sdc_files {mode} {
    global level
    switch $mode {
        func { return [list constraints/${level}_func.sdc constraints/${level}_func_static.sdc] }
        shift { return [list constraints/${level}_shift.sdc] }
    }
    error "modes: no mode $mode"
}

# The scene of a mode at a corner
proc mode_scene {mode corner} {
    return [expr {$mode eq "func" ? $corner : "shift_$corner"}]
}

# Make a mode the one that constraint commands go to
# read_sdc -mode and set_mode reach a mode only when they create it: given an existing one they leave the current mode
# as it is (seen here: after set_mode func the current mode stayed shift, and the functional constraints read so went
# into the shift mode). A scene of the mode, made current, does select it.
proc use_mode {mode} {
    sta::set_cmd_scene [sta::find_scene [mode_scene $mode [lindex $::mode_corners 0]]]
    if {[sta::cmd_mode_name] ne $mode} {
        error "modes: could not make $mode current (it is [sta::cmd_mode_name])"
    }
}

# Read technology, cells, macros, the database and both modes' constraints, with one scene per mode and corner
# The scenes stand before the constraints are read, since at_mean_arrival measures the clock arrival when it is
# read (a port delay with a reference pin can't be read again), and before the estimation RC is set, which sizes its
# tables by scene (set_layer_rc and estimate_parasitics stopped on an assertion when a scene came after them). With
# ::clock_tree_built set, each mode's clocks are propagated. The functional mode is left current.
proc load_modes {odb corners} {
    global tech setup out
    set ::mode_corners $corners
    suppress_message STA 1212
    suppress_message STA 1140
    foreach lef [concat $tech(lef) $tech(macro_lef) $setup(block_lef)] {
        read_lef $lef
    }
    set read {}
    foreach corner $corners {
        set libs($corner) [concat $tech(lib,$corner) $tech(macro_lib,$corner) $setup(block_lib,$corner)]
        foreach lib $libs($corner) {
            if {$lib in $read} continue
            read_liberty $lib
            lappend read $lib
        }
    }
    read_db $out/$odb
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $corners {
            define_scene [mode_scene $mode $corner] -mode $mode -liberty $libs($corner)
        }
    }
    foreach mode {shift func} {
        use_mode $mode
        # The sign-off SDC helper refuses a second input delay on a port whose delay has a reference pin, since
        # OpenSTA crashes after such a delay is replaced; it keys them by clock, and each mode has clocks of its own,
        # so in this session the other mode's entries are cleared (no delay of that mode is replaced).
        if {[info exists ::clock_arrival::referenced]} {
            set ::clock_arrival::referenced {}
        }
        foreach file [mode_sdc_files $mode] {
            source $file
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    puts "modes: scenes [join [get_scenes *] {, }]"
}

# Run a script in each mode, as the current mode, and leave the functional mode current
proc in_each_mode {script} {
    foreach mode {shift func} {
        use_mode $mode
        uplevel 1 $script
    }
}

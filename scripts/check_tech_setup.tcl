# Technology set-up check

# Read arguments
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh check_tech_setup.tcl KIT_DIR TECH_TCL RC_TCL"
    exit 2
}
lassign $argv kit tech_file rc_file
set kit [file normalize $kit]
set failed {}

# Print one item
proc item {name ok text} {
    if {$ok} {
        puts "check_tech: PASS $name: $text"
    } else {
        puts "check_tech: FAIL $name: $text"
        if {$name ni $::failed} { lappend ::failed $name }
    }
}

# Join a list for a report, or say none
proc listed {items {separator ", "}} {
    if {![llength $items]} { return none }
    return [join $items $separator]
}

# Stop on an input that can't be read, which is never a pass
proc cannot_run {text} {
    puts "check_tech: $text"
    puts "CHECK FAIL tech_setup did not run: $text"
    exit 1
}

# Read a text file, unpacking gzip
proc read_text {path} {
    if {![file readable $path]} { cannot_run "cannot read $path" }
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[file extension $path] eq ".gz"} { set data [zlib gunzip $data] }
    return $data
}

# Collect layers, sites and macros of LEF files
# A layer definition is a LAYER line without a semicolon; its first WIDTH, SPACING and PITCH are kept.
proc read_lef {files array_name} {
    upvar $array_name lef
    foreach key {layers routing sites macros} { set lef($key) [expr {[info exists lef($key)] ? $lef($key) : {}}] }
    foreach path $files {
        set layer ""
        set macro ""
        foreach line [split [read_text $path] "\n"] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
                set layer $name
                if {$name ni $lef(layers)} { lappend lef(layers) $name }
                continue
            }
            if {$layer ne ""} {
                if {[regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*$" $line]} { set layer ""; continue }
                if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
                    set lef(type,$layer) $type
                    if {$type eq "ROUTING" && $layer ni $lef(routing)} { lappend lef(routing) $layer }
                }
                foreach rule {WIDTH SPACING PITCH} {
                    if {![info exists lef($rule,$layer)] && [regexp "^\\s*$rule\\s+(\[0-9.\]+)" $line -> value]} {
                        set lef($rule,$layer) $value
                    }
                }
                continue
            }
            if {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> name]} {
                lappend lef(sites) $name
                continue
            }
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set macro $name
                lappend lef(macros) $name
                continue
            }
            if {$macro eq "" || [info exists lef(size,$macro)]} continue
            if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> x y]} { set lef(size,$macro) [list $x $y] }
        }
    }
}

# Collect the cell names of Liberty files
proc read_liberty {files} {
    set names {}
    foreach path $files {
        foreach {all name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
            dict set names $name 1
        }
    }
    return $names
}

# Read the kit
set kit_lefs [lsort [glob -nocomplain $kit/lef/*.lef]]
set kit_libs [lsort [glob -nocomplain $kit/lib/NLDM/*.lib $kit/lib/NLDM/*.lib.gz]]
if {![llength $kit_lefs] || ![llength $kit_libs]} {
    cannot_run "no LEF or Liberty under $kit"
}
puts "check_tech: reading the kit, [llength $kit_lefs] LEF and [llength $kit_libs] Liberty files"
read_lef $kit_lefs kit_lef
set kit_cells [read_liberty $kit_libs]
puts "check_tech: kit has [llength $kit_lef(routing)] routing layers ([join $kit_lef(routing) { }]),\
    [llength $kit_lef(macros)] LEF macros, [dict size $kit_cells] Liberty cells"

# Read the set-up in a safe interpreter, which runs nothing but the commands expected here
# tech.tcl holds only assignments to tech(...); rc.tcl only set_layer_rc and set_wire_rc.
proc check_lines {path pattern} {
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
        if {![regexp $pattern $line]} { cannot_run "$path:$number is not a line that the check reads: $line" }
    }
}
check_lines $tech_file {^set tech\([A-Za-z0-9_,]+\) }
check_lines $rc_file {^set_(layer|wire)_rc }
set reader [interp create -safe]
if {[catch {$reader eval [read_text $tech_file]} message]} { cannot_run "$tech_file: $message" }
array set tech [$reader eval {array get tech}]

# Record each RC command as a dictionary of its options
set layer_rc {}
set wire_rc {}
proc record_rc {kind args} {
    set options {}
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -signal - -clock { dict set options $option 1 }
            -layer - -via - -resistance - -capacitance - -layers {
                if {![llength $args]} { error "$option without a value" }
                set args [lassign $args value]
                dict set options $option $value
            }
            default { error "unknown option $option" }
        }
    }
    lappend ::$kind $options
}
interp alias $reader set_layer_rc {} record_rc layer_rc
interp alias $reader set_wire_rc {} record_rc wire_rc
if {[catch {$reader eval [read_text $rc_file]} message]} { cannot_run "$rc_file: $message" }
interp delete $reader
puts "check_tech: $tech_file, [array size tech] settings"
puts "check_tech: $rc_file, [llength $layer_rc] layer and [llength $wire_rc] wire RC lines"

# Check the keys
# Every key must be one that this check judges, so that an addition to the set-up can't pass unseen.
set cell_keys {dont_use clock_buffers clock_root clock_tree clock_leaf clock_gate clock_gate_root clock_gate_inner
    hold_buffers port_buffer tie_hi tie_lo}
set physical_keys {tap fill}
set file_keys {lef macro_lef seq_lib synth_libs gds lyt}
set other_keys {kit typical_only site slvt_cap power_layers}
set levels {}
set unknown {}
foreach key [lsort [array names tech]] {
    if {$key in [concat $cell_keys $physical_keys $file_keys $other_keys]} continue
    if {[regexp {^(lib|macro_lib),(SS|TT|FF)$} $key]} {
        lappend file_keys $key
        continue
    }
    if {[regexp {^(signal|clock)_layers,(.+)$} $key -> kind level]} {
        if {$level ni $levels} { lappend levels $level }
        continue
    }
    lappend unknown $key
}
set missing {}
foreach key [concat $cell_keys $physical_keys $file_keys $other_keys lib,SS lib,FF macro_lib,SS macro_lib,FF] {
    if {![info exists tech($key)] && $key ni $missing} { lappend missing $key }
}
foreach level $levels {
    foreach kind {signal clock} {
        if {![info exists tech(${kind}_layers,$level)]} { lappend missing ${kind}_layers,$level }
    }
}
item keys [expr {![llength $unknown] && ![llength $missing] && [llength $levels]}] \
    "levels [listed $levels], unknown keys [listed $unknown], missing keys [listed $missing]"
if {[llength $missing]} { cannot_run "the set-up lacks [join $missing {, }]" }

# Check that the set-up comes from this kit
item kit [expr {[file normalize $tech(kit)] eq $kit}] "set-up from $tech(kit), kit $kit"

# Check that every named file exists
set files {}
foreach key $file_keys { lappend files {*}$tech($key) }
set files [lsort -unique $files]
set absent {}
foreach path $files {
    if {![file readable $path]} { lappend absent $path }
}
item files [expr {![llength $absent]}] "[llength $files] files named, missing [listed $absent]"
if {[llength $absent]} { cannot_run "files of the set-up are missing" }

# Read the set-up's own views
read_lef [concat $tech(lef) $tech(macro_lef)] setup_lef
set setup_libs {}
foreach key [array names tech] {
    if {[regexp {^(lib|macro_lib),} $key]} { lappend setup_libs {*}$tech($key) }
}
set setup_cells [read_liberty [lsort -unique $setup_libs]]
puts "check_tech: set-up views have [llength $setup_lef(layers)] layers, [llength $setup_lef(macros)] LEF macros,\
    [dict size $setup_cells] Liberty cells"

# Check that the set-up's layers are the kit's, none of them looser
# A routing layer may have a larger width, spacing or pitch than the kit's, never a smaller one.
set added {}
set looser {}
foreach layer $setup_lef(layers) {
    if {$layer ni $kit_lef(layers)} {
        lappend added $layer
        continue
    }
    set type [expr {[info exists setup_lef(type,$layer)] ? $setup_lef(type,$layer) : ""}]
    if {$type ne $kit_lef(type,$layer)} { lappend looser "$layer is $type, the kit's $kit_lef(type,$layer)" }
    if {$type ne "ROUTING"} continue
    foreach rule {WIDTH SPACING PITCH} {
        if {![info exists kit_lef($rule,$layer)]} continue
        if {![info exists setup_lef($rule,$layer)]} {
            lappend looser "$layer has no $rule"
        } elseif {$setup_lef($rule,$layer) < $kit_lef($rule,$layer)} {
            lappend looser "$layer $rule $setup_lef($rule,$layer) against the kit's $kit_lef($rule,$layer)"
        }
    }
}
item kit_layers [expr {![llength $added] && ![llength $looser] && [llength $setup_lef(routing)]}] \
    "[llength $setup_lef(layers)] layers, [llength $setup_lef(routing)] of them routing,\
    not in the kit [listed $added], looser than the kit [listed $looser {; }]"

# Check that the set-up's cells, macros and sites are the kit's
set added {}
set resized {}
foreach macro $setup_lef(macros) {
    if {$macro ni $kit_lef(macros)} {
        lappend added $macro
    } elseif {[info exists setup_lef(size,$macro)] && $setup_lef(size,$macro) ne $kit_lef(size,$macro)} {
        lappend resized "$macro [join $setup_lef(size,$macro) { by }] against [join $kit_lef(size,$macro) { by }]"
    }
}
foreach name [dict keys $setup_cells] {
    if {![dict exists $kit_cells $name]} { lappend added "$name (Liberty)" }
}
foreach site $setup_lef(sites) {
    if {$site ni $kit_lef(sites)} { lappend added "site $site" }
}
item kit_cells [expr {![llength $added] && ![llength $resized]}] \
    "[llength $setup_lef(macros)] LEF macros and [dict size $setup_cells] Liberty cells,\
    not in the kit [listed $added], of another size [listed $resized {; }]"

# Expand a layer range {low high} over the kit's routing layers, or return an error text
proc layer_range {range} {
    if {[llength $range] != 2} { return -code error "range {$range} is not {low high}" }
    lassign $range low high
    foreach layer $range {
        if {$layer ni $::kit_lef(routing)} { return -code error "$layer is no routing layer of the kit" }
    }
    set first [lsearch -exact $::kit_lef(routing) $low]
    set last [lsearch -exact $::kit_lef(routing) $high]
    if {$first > $last} { return -code error "range {$range} runs downwards" }
    return [lrange $::kit_lef(routing) $first $last]
}

# Read the specification's layer limits of each level from its limits file
proc routing_limits {level} {
    set path signoff/$level.limits.toml
    set section ""
    set limits {}
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*\[+([^\]]+)\]+} $line -> section]} continue
        if {$section eq "routing" && [regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"([^"]+)"} $line -> key value]} {
            dict set limits $key $value
        }
    }
    foreach key {top_layer top_supply_layer} {
        if {![dict exists $limits $key]} { cannot_run "$path has no \[routing\] $key" }
    }
    return $limits
}

# Check each level's signal and clock layers against its limit
# Signals and the clock may use M1 up to the level's top layer. The layers above it, up to the top supply layer,
# are for power only.
set named_layers {}
set power_only {}
foreach level $levels {
    set limits [routing_limits $level]
    set top [dict get $limits top_layer]
    set supply [dict get $limits top_supply_layer]
    if {[catch {layer_range [list [lindex $kit_lef(routing) 0] $top]} allowed]} {
        cannot_run "signoff/$level.limits.toml: $allowed"
    }
    set first [expr {[lsearch -exact $kit_lef(routing) $top] + 1}]
    lappend power_only {*}[lrange $kit_lef(routing) $first [lsearch -exact $kit_lef(routing) $supply]]
    set problems {}
    foreach kind {signal clock} {
        if {[catch {layer_range $tech(${kind}_layers,$level)} layers]} {
            lappend problems "$kind: $layers"
            continue
        }
        lappend named_layers {*}$layers
        foreach layer $layers {
            if {$layer ni $allowed} { lappend problems "$kind layer $layer above $top" }
        }
    }
    item layers_$level [expr {![llength $problems]}] \
        "signal {$tech(signal_layers,$level)}, clock {$tech(clock_layers,$level)}, limit [lindex $allowed 0] to $top\
        (signoff/$level.limits.toml), problems [listed $problems {; }]"
}

# Check the power layers against the layers left for power alone
set power_only [lsort -unique $power_only]
set problems {}
if {[catch {layer_range $tech(power_layers)} layers]} {
    lappend problems $layers
} else {
    lappend named_layers {*}$layers
    foreach layer $layers {
        if {$layer ni $power_only} { lappend problems "$layer is not a power-only layer" }
    }
}
item power_layers [expr {![llength $problems] && [llength $power_only]}] \
    "{$tech(power_layers)}, power-only layers [listed $power_only], problems [listed $problems {; }]"

# Check that every cell that the set-up names exists in the kit and in its own views
# Cells that are timed must have a Liberty view as well as a LEF macro; tap and fill cells need only the macro.
# A tie cell is named with its output pin.
set checked 0
set problems {}
foreach key [concat $cell_keys $physical_keys] {
    set names $tech($key)
    if {$key in {tie_hi tie_lo}} { set names [lrange $names 0 0] }
    foreach name $names {
        incr checked
        set where {}
        if {$name ni $kit_lef(macros)} { lappend where "kit LEF" }
        if {$key ni $physical_keys && ![dict exists $kit_cells $name]} { lappend where "kit Liberty" }
        if {$name ni $setup_lef(macros)} { lappend where "set-up LEF" }
        if {$key ni $physical_keys && ![dict exists $setup_cells $name]} { lappend where "set-up Liberty" }
        if {[llength $where]} { lappend problems "$key $name not in [join $where {, }]" }
    }
}
foreach name $tech(typical_only) {
    incr checked
    if {$name ni $kit_lef(macros) || ![dict exists $kit_cells $name]} {
        lappend problems "typical_only $name not in the kit"
    }
}
if {$tech(site) ni $kit_lef(sites)} { lappend problems "site $tech(site) not in the kit" }
set lists [llength [concat $cell_keys $physical_keys typical_only]]
item cells [expr {![llength $problems] && $checked}] "$checked cells in $lists lists, problems [listed $problems {; }]"

# Check the SLVT cap against the specification's 32% of instances
set slvt_limit 0.32
set cap $tech(slvt_cap)
set ok [expr {[string is double -strict $cap] && $cap >= 0 && $cap <= $slvt_limit}]
item slvt_cap $ok "cap $cap, at most $slvt_limit"

# Check the estimation RC
# Every routing layer from M1 up to the highest that the set-up names needs a positive R and C; layers and vias
# must be the kit's, and the wire defaults positive.
set problems {}
set highest [lindex $kit_lef(routing) 0]
foreach layer $named_layers {
    if {[lsearch -exact $kit_lef(routing) $layer] > [lsearch -exact $kit_lef(routing) $highest]} { set highest $layer }
}
if {![llength $named_layers]} { lappend problems "the set-up names no routing layer that the kit has" }
set needed [layer_range [list [lindex $kit_lef(routing) 0] $highest]]
set given {}
proc positive {value} { expr {[string is double -strict $value] && $value > 0} }
foreach options $layer_rc {
    if {[dict exists $options -layer]} {
        set layer [dict get $options -layer]
        if {$layer ni $kit_lef(routing)} {
            lappend problems "set_layer_rc names $layer, no routing layer of the kit"
            continue
        }
        foreach option {-resistance -capacitance} {
            if {![dict exists $options $option]} {
                lappend problems "$layer without $option"
            } elseif {![positive [dict get $options $option]]} {
                lappend problems "$layer $option [dict get $options $option]"
            }
        }
        lappend given $layer
    } elseif {[dict exists $options -via]} {
        set via [dict get $options -via]
        if {$via ni $kit_lef(layers) || $kit_lef(type,$via) ne "CUT"} {
            lappend problems "set_layer_rc names via $via, no cut layer of the kit"
        }
        if {![dict exists $options -resistance] || ![positive [dict get $options -resistance]]} {
            lappend problems "via $via without a positive resistance"
        }
    } else {
        lappend problems "set_layer_rc without -layer or -via"
    }
}
foreach layer $needed {
    if {$layer ni $given} { lappend problems "no R and C for $layer" }
}
foreach options $wire_rc {
    if {[dict exists $options -layers]} {
        foreach layer [split [dict get $options -layers] " -"] {
            if {$layer ne "" && $layer ni $kit_lef(routing)} {
                lappend problems "set_wire_rc names $layer, no routing layer of the kit"
            }
        }
        continue
    }
    foreach option {-resistance -capacitance} {
        if {![dict exists $options $option] || ![positive [dict get $options $option]]} {
            lappend problems "set_wire_rc [dict keys $options] without a positive $option"
        }
    }
}
item rc [expr {![llength $problems] && [llength $given]}] \
    "R and C for [listed [lsort -unique $given]], needed [lindex $needed 0] to $highest,\
    problems [listed $problems {; }]"

# Verdict
if {[llength $failed]} {
    puts "CHECK FAIL tech_setup $tech_file and $rc_file (missed: [join $failed {, }])"
    exit 1
}
puts "CHECK PASS tech_setup $tech_file and $rc_file only remove or tighten the kit's cells, layers and limits"

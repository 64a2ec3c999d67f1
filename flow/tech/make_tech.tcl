# ASAP7 technology setup

# Read arguments
lassign $argv kit out rc_table
if {$kit eq "" || $out eq "" || $rc_table eq ""} {
    puts stderr "usage: tclsh make_tech.tcl KIT_DIR OUT_DIR RC_TABLE"
    exit 2
}
file mkdir $out/lef $out/lib
set libdir $kit/lib/NLDM

# Copy a kit file, unpacking Liberty
proc copy_view {source target} {
    if {![file exists $source]} {
        puts stderr "make_tech: missing $source"
        exit 1
    }
    if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $target
    } else {
        file copy -force $source $target
    }
    return $target
}

# Copy technology and cell LEF
puts "make_tech: LEF"
set tech_lef [copy_view $kit/lef/asap7_tech_1x_201209.lef $out/lef/asap7_tech.lef]
set cell_lefs {}
foreach flavor {L SL} {
    lappend cell_lefs [copy_view $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef $out/lef/asap7sc7p5t_$flavor.lef]
}
set macro_lefs [list [copy_view $kit/lef/fakeram_256x64.lef $out/lef/fakeram_256x64.lef]]

# Copy Liberty for each corner
# LVT is the base flavor and SLVT goes only where a path needs it; RVT is not loaded.
puts "make_tech: Liberty"
set groups {AO INVBUF OA SIMPLE SEQ}
set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach flavor {LVT SLVT} {
        foreach group $groups {
            set stem asap7sc7p5t_${group}_${flavor}_${corner}_nldm_[dict get $stamps $group]
            set source $libdir/$stem.lib
            if {![file exists $source]} { set source $source.gz }
            lappend libs($corner) [copy_view $source $out/lib/$stem.lib]
        }
    }

    # Use the typical-only SRAM view at every corner; sign-off derates it by 10%
    set macro_libs($corner) [list [copy_view $libdir/fakeram_256x64.lib $out/lib/fakeram_256x64_$corner.lib]]
}

# Copy cell GDS and the KLayout technology
set gds {}
foreach flavor {L SL} {
    lappend gds [copy_view $kit/gds/asap7sc7p5t_28_${flavor}_220121a.gds $out/asap7sc7p5t_$flavor.gds]
}
set lyt [copy_view $kit/KLayout/asap7.lyt $out/asap7.lyt]
set layer_map [copy_view $kit/KLayout/asap7.lyp $out/asap7.lyp]

# Collect cell names from the SS views
proc cell_names {files} {
    set names {}
    foreach file $files {
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { lappend names $name }
        }
        close $handle
    }
    return $names
}
set cells [cell_names $libs(SS)]

# Build the don't-use list
# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin, and DFFASRHQNx1 has an asynchronous reset that no scan flop has.
# Sub-x1 drives (xp33, xp5, xp67, x1p) are too weak for 0.63 V rows; the HB delay cells among them are kept for hold.
# The kit's ICG and SDF cells stay usable: clock gating and scan need them.
set dont_use {}
foreach name $cells {
    if {[regexp {^(DFFHQx4|DFFLQx4|DFFASRHQNx1)_} $name]} { lappend dont_use $name; continue }
    if {[regexp {^HB[0-9]xp67_} $name]} continue
    if {[regexp {x(p[0-9]+|1p[0-9]+)_ASAP7} $name]} { lappend dont_use $name }
}

# Pick clock, hold, tie, tap and fill cells
# The tree is SLVT, which took about 50 ps off the insertion delay at SS against LVT. Clock gates are sized up for
# the tree: those on the clock root drive a subtree each, the inner ones only their own cluster.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root BUFx16f_ASAP7_75t_SL
set clock_tree BUFx12f_ASAP7_75t_SL
set clock_leaf BUFx8_ASAP7_75t_SL
set clock_gate ICGx1_ASAP7_75t_L
set clock_gate_root ICGx4_ASAP7_75t_SL
set clock_gate_inner ICGx2_ASAP7_75t_SL
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set slvt_cells [cell_names [lsearch -all -inline $libs(SS) *_SLVT_*]]
foreach name [concat $clock_buffers $clock_root $clock_tree $clock_leaf $clock_gate_root $clock_gate_inner] {
    if {$name ni $slvt_cells} {
        puts stderr "make_tech: $name is not in the SS views"
        exit 1
    }
}
foreach name [concat $clock_gate $hold_buffers] {
    if {$name ni $cells} {
        puts stderr "make_tech: $name is not in the SS views"
        exit 1
    }
}

# Write the setup
puts "make_tech: $out/tech.tcl"
set handle [open $out/tech.tcl w]
puts $handle "# ASAP7 setup written by make_tech.tcl"
puts $handle "set tech(kit) [list $kit]"
puts $handle "set tech(lef) [list [concat $tech_lef $cell_lefs]]"
puts $handle "set tech(macro_lef) [list $macro_lefs]"
foreach corner {SS TT FF} {
    puts $handle "set tech(lib,$corner) [list $libs($corner)]"
    puts $handle "set tech(macro_lib,$corner) [list $macro_libs($corner)]"
}
puts $handle "set tech(typical_only) [list fakeram_256x64]"
puts $handle "set tech(seq_lib) [list [lsearch -inline $libs(SS) *SEQ_LVT_SS*]]"
puts $handle "set tech(synth_libs) [list [lsearch -all -inline $libs(SS) *_LVT_SS*]]"
puts $handle "set tech(gds) [list $gds]"
puts $handle "set tech(lyt) [list $lyt]"
puts $handle "set tech(dont_use) [list $dont_use]"
puts $handle "set tech(clock_buffers) [list $clock_buffers]"
puts $handle "set tech(clock_root) $clock_root"
puts $handle "set tech(clock_tree) $clock_tree"
puts $handle "set tech(clock_leaf) $clock_leaf"
puts $handle "set tech(clock_gate) $clock_gate"
puts $handle "set tech(clock_gate_root) $clock_gate_root"
puts $handle "set tech(clock_gate_inner) $clock_gate_inner"
puts $handle "set tech(hold_buffers) [list $hold_buffers]"
puts $handle "set tech(port_buffer) BUFx4_ASAP7_75t_L"
puts $handle "set tech(slvt_cap) 0.32"
puts $handle "set tech(site) asap7sc7p5t"
puts $handle "set tech(tap) TAPCELL_ASAP7_75t_L"
puts $handle "set tech(tie_hi) {TIEHIx1_ASAP7_75t_L H}"
puts $handle "set tech(tie_lo) {TIELOx1_ASAP7_75t_L L}"
# Fill each row with the fill of its cells' flavor, since LVT and SLVT rows differ in implant
set fill {}
foreach flavor {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill ${name}_ASAP7_75t_$flavor }
}
puts $handle "set tech(fill) [list $fill]"
puts $handle "set tech(signal_layers,wfbp_part) {M2 M6}"
puts $handle "set tech(signal_layers,wfbp_top) {M2 M7}"
puts $handle "set tech(clock_layers,wfbp_part) {M5 M6}"
puts $handle "set tech(clock_layers,wfbp_top) {M5 M7}"
puts $handle "set tech(power_layers) {M8 M9}"
close $handle

# Write the estimation RC
# Routing layers take the calibrated table (rc_table.tcl, written by scripts/calibrate_rc.py from the extraction of
# both routed levels); M1 keeps the kit's figures, and M8 and M9 get the extraction rules' resistance so that the
# drop analysis runs (PSM-0021). Clock wires are estimated on M5 and M6, where the tree is routed.
puts "make_tech: $out/rc.tcl"
source $rc_table
set rc [dict create \
    M1 {7.04175E-02 1e-10} \
    M2 {4.62311E-02 1.84542E-01} \
    M3 {3.63251E-02 1.53955E-01} \
    M4 {2.03083E-02 1.89434E-01} \
    M5 {1.93005E-02 1.71593E-01} \
    M6 {1.18619E-02 1.76146E-01} \
    M7 {1.25311E-02 1.47030E-01} \
    M8 {8.4E-03 1.47030E-01} \
    M9 {8.9E-03 1.47030E-01}]
foreach {layer resistance capacitance} $rc_calibrated {
    if {![dict exists $rc $layer] || $layer in {M1 M8 M9}} {
        puts stderr "make_tech: the calibrated table names $layer, which is not a signal routing layer"
        exit 1
    }
    dict set rc $layer [list $resistance $capacitance]
}
set handle [open $out/rc.tcl w]
puts $handle "# Estimation RC written by make_tech.tcl from the kit's figures and [file tail $rc_table]"
dict for {layer values} $rc {
    lassign $values resistance capacitance
    puts $handle "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance"
}
foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
    puts $handle "set_layer_rc -via $via -resistance $resistance"
}
lassign $rc_signal resistance capacitance
puts $handle "set_wire_rc -signal -resistance $resistance -capacitance $capacitance"
puts $handle "set_wire_rc -clock -layers {M5 M6}"
close $handle

puts "make_tech: [llength $cells] cells, [llength $dont_use] don't-use"

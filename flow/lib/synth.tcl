# Synthesis
yosys -import

# Load setup
set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# Read cell and macro views
foreach lib [concat $tech(lib,SS) $tech(macro_lib,SS)] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
foreach block $synth(blocks) {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $block
}

# Read the RTL
set files [split [string trim [read [open $out/rtl_files]]] "\n"]
read_slang --keep-hierarchy --top $level {*}$files
setattr -unset init
hierarchy -check -top $level

# Keep the units that are placed and timed as groups
# The reader gives each instance its own copy of a module, named MODULE$INSTANCE.
foreach module $synth(keep) {
    set found [tee -q -s result.string select -list $module "$module\$*"]
    if {[string trim $found] eq ""} {
        puts "synth: no unit $module to keep"
        continue
    }
    setattr -mod -set keep_hierarchy 1 $module "$module\$*"
}

# Run the coarse and fine steps
synth -top $level -flatten -run :fine
synth -top $level -run fine: -noabc
chformal -remove
delete t:\$print

# Gate enabled registers
# Only registers with an enable and no synchronous reset are gated. The test enable is tied low here and joined
# to scan_en when scan is inserted.
clockgate -pos $tech(clock_gate) ENA:CLK:GCLK -tie_lo SE -min_net_size $synth(clock_gate_min)

# Name cells after the registers they drive
yosys rename -wire
opt -purge

# Map registers
set dont_use {}
foreach cell $tech(dont_use) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $tech(seq_lib) {*}$dont_use
opt

# Map logic for delay
setundef -zero
set liberty_args {}
foreach lib $tech(synth_libs) { lappend liberty_args -liberty $lib }
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
# Keep the hold buffers out of ABC, which takes them for its smallest buffer.
set abc_args [list {*}$liberty_args {*}$dont_use -dont_use HB*_ASAP7_75t_L -D [expr {int($synth(abc_period_ps))}] \
    -constr $out/abc.constr]
# A level that sets synth(abc_script) maps with that ABC script in place of Yosys's, with {D} in it standing for
# the target. Yosys reads the cells and the constraints ahead of it.
if {[info exists synth(abc_script)]} {
    set script [open $out/abc.script w]
    puts $script [string map [list {{D}} [expr {int($synth(abc_period_ps))}]] $synth(abc_script)]
    close $script
    lappend abc_args -script $out/abc.script
}
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants: one tie cell per level by default; a level that sets synth(tie_per_pin) gets a tie
# cell for every constant pin (the top's partition inputs, where one TIELO drove 275 pins)
if {[info exists synth(tie_per_pin)] && $synth(tie_per_pin)} {
    hilomap -hicell {*}$tech(tie_hi) -locell {*}$tech(tie_lo)
} else {
    hilomap -singleton -hicell {*}$tech(tie_hi) -locell {*}$tech(tie_lo)
}

# Report and write
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# Bad databases for the checks

# Writes a damaged copy of one level's database under the faults folder, for the checks to fail on.
set fault $::env(FAULT)
set level $::env(LEVEL)
set stage $::env(STAGE)
set out $::env(FAULTS)/$level
file mkdir $out
read_db [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
    slvt {
        # Swap every LVT cell that has an SLVT twin
        set swapped 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match *_ASAP7_75t_L [$master getName]]} continue
            set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "fault_inputs: $swapped cells swapped to SLVT"
    }
    outline {
        # Stretch the die to 1:2.2
        set die [$block getDieArea]
        set height [expr {round(2.2 * [$die dx])}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
        puts "fault_inputs: die now [expr {[$die dx] / double($dbu)}] x [expr {$height / double($dbu)}] um"
    }
    channel {
        # Move the north-east partition 3 um further north
        set inst [$block findInst u_part7]
        if {$inst eq "NULL"} { error "fault_inputs: no u_part7" }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 3 * $dbu}]
        puts "fault_inputs: u_part7 moved 3 um north"
    }
    default {
        error "fault_inputs: no fault $fault"
    }
}
write_db $out/$stage.odb

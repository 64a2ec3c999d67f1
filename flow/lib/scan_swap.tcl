# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for the scan flop of the same edge and drive
# Synthesis maps to DFFHQN, and the kit's SDFH has the same QN-only output, so D, CLK and QN carry over. Flops that
# setup(scan_keep) names stay plain: flops with an asynchronous set or clear, which no scan flop has.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DLL|DHL)} $master_name]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $setup(scan_keep) {
        if {[string match $pattern [string map {\\ ""} $name]]} { set keep 1 }
    }
    if {$keep} {
        incr kept
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
        error "scan: $name is a $master_name, which the swap does not handle"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan: no scan flop SDF${edge}x${drive}_$flavor for $name"
    }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept kept plain"

# Join the clock gates' test enables to scan_en
# Synthesis ties the test enable of the gates that it inserts low; the RTL's own gates already take scan_en.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq $scan_enable} continue
    set tied 0
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {!$tied} {
        error "scan: the test enable of [$inst getName] is neither scan_en nor tied low"
    }
    $iterm disconnect
    $iterm connect $scan_enable
    incr joined
}
puts "scan: $joined clock gates joined to scan_en"

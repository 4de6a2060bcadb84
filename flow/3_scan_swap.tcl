# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 2_power_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
require {$scan_enable ne "NULL"} "the port scan_en has no net"

# Replace each plain rising-edge flop by the scan flop of its size, under the same name
# The reset synchronizers stay plain flops off the chains, so that shift never disturbs a reset.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour] || [string match *reset_sync.* [$inst getName]]} {
        if {[string match DFF* $name]} { lappend kept [$inst getName] }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    require {$scan_master ne "NULL"} "no scan twin for $name"
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set flop [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $flop]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
puts "scan: [llength $kept] flops stay off the chains: [lrange $kept 0 7]"

# Give the clock gates that synthesis inferred the scan enable in place of their tie
# Synthesis ties their test enable low; in shift every gate must pass the clock to its chain's flops.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    require {$tied} "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    if {$net ne "NULL"} { $enable disconnect }
    $enable connect $scan_enable
    incr opened
}
puts "scan: $opened inferred clock gates given the scan enable"

# Keep the supply pins of the new masters on the grid
global_connect

save_stage 3_scan_swap

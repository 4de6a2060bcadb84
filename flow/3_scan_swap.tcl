# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 2_power_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
require {$scan_enable ne "NULL"} "the port scan_en has no net"

# Replace each plain rising-edge flop by the scan flop of its size, under the same name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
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

# Keep the supply pins of the new masters on the grid
global_connect

save_stage 3_scan_swap

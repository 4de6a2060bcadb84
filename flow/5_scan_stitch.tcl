# Scan stitching by location

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
open_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
set_max_fanout $max_fanout [current_design]

# Collect the scan flops by clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    require {$source in {clk ring_clk}} "scan flop [$inst getName] is clocked from '$source'"
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend flops [list $inst $source $x $y]
    dict set domain [$inst getName] $source
}

# Mark the first stages of synchronizers
set first_stage [first_stages $flops $domain]

# Order flops in strips down a column, turning at each strip, so that the chain ends near the pins
proc snake {entries strip_height} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst source x y
        set strip [expr {int($y / $strip_height)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $entry]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -decreasing -index 0 $keyed]
    lmap item $keyed { lindex $item 2 }
}

# Split the core flops into columns of equal count, one chain each
set core [lsearch -all -inline -index 1 $flops clk]
set ring [lsearch -all -inline -index 1 $flops ring_clk]
set core [lsort -real -index 2 $core]
set chains {}
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [snake [lrange $core $first $last] $scan_strip_height]
}
lappend chains [snake $ring $scan_strip_height]

# Move a synchronizer's first stage away from the end of its chain
set chains [first_stage_inside $chains $first_stage]

# Stitch each chain from its scan input to its scan output
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set record [open $layout/scan_chains.tsv w]
puts $record "chain\tposition\tflop\tclock"
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    require {$scan_in ne "NULL" && $scan_out ne "NULL"} "chain $index has no scan ports"
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    set position 0
    foreach entry $chain {
        lassign $entry inst source
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $record "$index\t$position\t[$inst getName]\t$source"
        incr position
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dangling $old
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set out [$block findNet [$scan_out getName]]
    if {$out ne "NULL" && [llength [$out getITerms]] + [llength [$out getBTerms]]} { set out [odb::dbNet_create $block "scan_out_$index"] }
    if {$out eq "NULL"} { set out [odb::dbNet_create $block [$scan_out getName]] }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $scan_out connect $out
    set last [lindex $chain end 0]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "scan: chain %2d on %-8s %5d flops, %s to %s" $index [lindex $chain 0 1] [llength $chain] \
        [[lindex $chain 0 0] getName] [$last getName]]
    incr index
}
close $record
global_connect

# Check that every endpoint is constrained, scan inputs too
require_constrained 1

# Buffer scan enable and the other wide nets, and mend slew and load
estimate_parasitics -placement
repair_design
report_stage 5_scan_stitch

# Repair setup at the slow corner, with SLVT cells allowed
# Sizing here also strengthens the scan flops whose output now drives the next scan input as well.
free_slvt
repair_timing -setup -setup_margin $setup_repair_margin
estimate_parasitics -placement
lassign [cell_counts] cells slvt
puts [format "repair: %d of %d cells SLVT (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_cap}]]
require {$slvt <= $slvt_cap * $cells} "SLVT cells exceed [expr {100 * $slvt_cap}]% of the cells"
report_stage 5_repair

save_stage 5_scan_stitch

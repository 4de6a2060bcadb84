# Clock tree stage: repair setup and hold on the built trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_common.tcl]
set ::clock_tree_built 1
open_stage 7_tree both
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners 7_tree_start

# Restitch the scan chains along the trees
# Chains stitched by place before the tree stood join flops on different branches, and hold in the shift mode
# then sees both unshared clock paths with their derate.
if {$scan_restitch} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
    detailed_placement
    estimate_parasitics -placement
    repair_design
    estimate_parasitics -placement
    report_corners 7_restitched
    save_stage 7_restitched
}

# Repair setup and hold at both corners, SLVT cells allowed
free_slvt
repair_timing -setup -setup_margin $tree_setup_margin
repair_hold $tree_hold_margin
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose} result]
require {!$failed} "placement is not legal: $result"
estimate_parasitics -placement
lassign [cell_counts] cells slvt
puts [format "repair: %d of %d cells SLVT (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_cap}]]
require {$slvt <= $slvt_cap * $cells} "SLVT cells exceed [expr {100 * $slvt_cap}]% of the cells"
foreach corner {slow fast} {
    lassign [sram_lead $corner] mean least most
    puts [format "clock: %s corner, register mean %.1f ps, SRAM pins %.1f to %.1f ps before it" $corner $mean $least $most]
}
report_branches "after repair"
report_corners 7_clock_tree
report_stage 7_clock_tree

save_stage 7_clock_tree

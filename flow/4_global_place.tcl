# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_max_fanout $max_fanout [current_design]

# Check that every endpoint is constrained
require_constrained 0

# Check the macros
set core [$block getCoreArea]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : "NULL"} }] NULL]
foreach inst $macros {
    set box [$inst getBBox]
    require {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} "macro [$inst getName] is not fixed"
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        "macro [$inst getName] lies outside the core"
    require {[$box xMin] % 1 == 0 && [$inst getOrient] in {R0 MY}} "macro [$inst getName] is turned"
}
puts "place: [llength $macros] macros fixed inside the core"

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
require {$open_pins == 0} "$open_pins supply pins are not connected"

# Remove the synthesis buffers; repair builds them anew by place
remove_buffers

# Place the cells
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage 4_global_place

save_stage 4_global_place

# Global route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 7_clock_tree both
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route and stop on overflow
# The router fails where overflow is left, so that detailed routing never starts on a congested design.
set failed [catch {global_route -congestion_report_file $reports/8_congestion.rpt -congestion_iterations 100} result]
require {!$failed} "global routing left overflow ($result); see $reports/8_congestion.rpt"
puts "route: global routing without overflow"

# Time the routes
estimate_parasitics -global_routing
report_corners 8_routed
report_stage 8_routed

# Repair slew, setup and hold on the routed wires, and route the changes
free_slvt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$route_setup_options
repair_hold $hold_repair_margin
detailed_placement
set failed [catch {check_placement -verbose} result]
require {!$failed} "placement is not legal: $result"
set failed [catch {global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt} result]
require {!$failed} "global routing after repair left overflow ($result)"
lassign [cell_counts] cells slvt
puts [format "repair: %d of %d cells SLVT (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_cap}]]
require {$slvt <= $slvt_cap * $cells} "SLVT cells exceed [expr {100 * $slvt_cap}]% of the cells"

# Check the antenna rules on the routes
set antennas [check_antennas -report_file $reports/8_antennas.rpt]
puts "route: $antennas antenna violations on the global routes"
require {$antennas == 0} "$antennas antenna violations; see $reports/8_antennas.rpt"

# Time the repaired routes
estimate_parasitics -global_routing
report_corners 8_global_route
report_stage 8_global_route

save_stage 8_global_route
write_guides $layout/8_global_route.guide

# Detailed route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 8_global_route both
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_thread_count $::env(FLOW_ROUTE_THREADS)

# Route on the global routes' guides
# Touching the stop file ends the route early, with the violations that are left.
file delete $layout/9_detail_route.stop
detailed_route -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 4 \
    -droute_time_limit $route_time_limit -droute_stop_file $layout/9_detail_route.stop -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/9_route_drc.rpt]} {
    set channel [open $reports/9_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "route: $violations violations left by the router"

# Save before extraction, which drops the router's patches
save_stage 9_detail_route

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners 9_detail_route
report_stage 9_detail_route
require {$violations == 0} "$violations routing violations; see $reports/9_route_drc.rpt"

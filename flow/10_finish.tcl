# Fill, checks and the final views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_views.tcl]
set ::clock_tree_built 1
open_stage 9_detail_route both
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# Fill every gap in the rows and join the new supply pins
# Rows next to SLVT cells need the SLVT fillers, so each filler goes in both flavours.
set fillers {}
foreach master $fill_masters { lappend fillers $master [string map {_75t_L _75t_SL} $master] }
filler_placement $fillers
global_connect
set failed [catch {check_placement -verbose} result]
require {!$failed} "placement is not legal after fill: $result"

# Check the grid, the antennas and the wires
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} result]
    require {!$failed} "the $net grid is not connected: $result"
}
set antennas [check_antennas -report_file $reports/10_antennas.rpt]
require {$antennas == 0} "$antennas antenna violations; see $reports/10_antennas.rpt"
drt::check_drc -output_file $reports/10_drc.rpt
set channel [open $reports/10_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "flow: $violations routing violations after fill, $antennas antenna violations"

# Write the database and the views, before extraction drops the router's patches
# The ECO stage writes the views again from its own database.
save_stage 10_finish
write_final_views $fillers

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners 10_finish
report_stage 10_finish
require {$violations == 0} "$violations routing violations; see $reports/10_drc.rpt"

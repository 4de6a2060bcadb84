# Detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Legalize the cells
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose} result]
require {!$failed} "placement is not legal: $result"

# Check the grid now that every cell is placed
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} result]
    require {!$failed} "the $net grid is not connected: $result"
}

# Time the placed design
estimate_parasitics -placement
report_stage 6_detail_place

# Write the checkpoint, the DEF and the netlist
save_stage 6_detail_place
write_def $build/mdet_placed.def
write_verilog $build/mdet_placed.v
puts "flow: wrote $build/mdet_placed.def and $build/mdet_placed.v"

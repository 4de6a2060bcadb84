# Hand-off views of one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(FLOW_HANDOFF_CORNER)
set model_sdc $layout/12_handoff.sdc
require {[file exists $model_sdc] && [file size $model_sdc] > 0} "no constraints for the timing models in $model_sdc"

# Read the layout with this corner alone
read_corner $corner
read_db $layout/$handoff_stage.odb

# Extract the wires and write them
# The constraints count the port budgets from the clock arrival when they are read, so the wires come first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $handoff/mdet_$corner.spef
puts "flow: wrote $handoff/mdet_$corner.spef"

# Read the constraints without the port drivers
# The timing model adds an input's driving cell to every arc from it, the clock's included, so the models
# are written from a copy of the constraints without set_driving_cell.
set ::clock_tree_built 1
strict_queries
read_sdc $model_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Report the corner's slack and write its model
# Without the port drivers the inputs switch at once, so hold from the inputs reads lower here than under the
# mode's own constraints, which the timing summary gives.
report_corners 12_handoff_$corner
write_timing_model -library_name mdet_$corner -cell_name mdet $handoff/mdet_$corner.lib
puts "flow: wrote $handoff/mdet_$corner.lib"

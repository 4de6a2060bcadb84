# Hand-off views of one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_HANDOFF_CORNER)
set handoff $build/handoff
set model_sdc $layout/12_handoff.sdc
require {[file exists $model_sdc] && [file size $model_sdc] > 0} "no constraints for the timing models in $model_sdc"

# Choose the corner's libraries
# The SRAM views are typical only, so every corner takes the same ones.
switch -- $corner {
    slow { set libs [concat $cell_libs $slvt_libs] }
    fast { set libs [concat $fast_cell_libs $fast_slvt_libs] }
    typ {
        set libs {}
        foreach flavour {LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
            }
        }
    }
    default {
        puts "flow: FAILED unknown corner $corner"
        exit 1
    }
}
lappend libs {*}$macro_libs

# Read the layout with this corner alone
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $slvt_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
puts "flow: $corner corner, [llength $libs] libraries"
read_db $layout/[expr {[info exists ::env(FLOW_HANDOFF_STAGE)] ? $::env(FLOW_HANDOFF_STAGE) : "11_eco"}].odb

# Read the constraints without the port drivers
# The timing model adds an input's driving cell to every arc from it, the clock's included, so the models
# are written from a copy of the constraints without set_driving_cell.
set ::clock_tree_built 1
strict_queries
read_sdc $model_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the wires and write them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $handoff/mdet_$corner.spef
puts "flow: wrote $handoff/mdet_$corner.spef"

# Report the corner's slack and write its model
# Without the port drivers the inputs switch at once, so hold at the ring inputs reads about 8 ps less than in the flow.
report_corners 12_handoff_$corner
write_timing_model -library_name mdet_$corner -cell_name mdet $handoff/mdet_$corner.lib
puts "flow: wrote $handoff/mdet_$corner.lib"

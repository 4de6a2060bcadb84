# Hold slack by endpoint

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE) both
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

# Time the wires as the stage's own repair does
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
report_corners $::env(STAGE)_ends

# List every endpoint within 40 ps of the hold requirement at each corner
set table [open $::env(OUT) w]
puts $table "corner\tendpoint\tslack_ps"
foreach corner {fast slow} {
    with_output_to_variable text { report_checks -path_delay min -scene $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 40 -format end }
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> end required arrival slack]} {
            puts $table "$corner\t$end\t$slack"
            incr count
        }
    }
    require {$count > 0} "no endpoint read at the $corner corner"
    puts "hold_ends: $count endpoints within 40 ps at the $corner corner"
}
close $table

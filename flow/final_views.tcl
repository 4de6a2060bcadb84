# Final views

set stream_script [file join [file dirname [file normalize [info script]]] stream_gds.py]

# Write the DEF, the netlist without taps and fill, and the GDS with the platform's layer map
proc write_final_views {fillers} {
    global build tap_master layer_map tech_lef cell_lef slvt_lef macro_lefs cell_gds stream_script
    write_def $build/mdet_final.def
    write_verilog -remove_cells [list $tap_master {*}$fillers] $build/mdet_final.v
    puts "flow: wrote $build/mdet_final.def and $build/mdet_final.v"
    exec klayout -zz -r $stream_script \
        -rd def=$build/mdet_final.def -rd out=$build/mdet_final.gds -rd tech=$layer_map \
        -rd lefs=[join [concat $tech_lef $cell_lef $slvt_lef $macro_lefs] ,] -rd gds=[join $cell_gds ,] >@ stdout 2>@ stderr
    puts "flow: wrote $build/mdet_final.gds"
}

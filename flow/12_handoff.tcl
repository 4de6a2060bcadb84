# Hand-off views for chip integration

source [file join [file dirname [info script]] common.tcl]
set handoff $build/handoff
set corners {slow fast typ}
set sdc $::env(FLOW_SDC)
set gds $build/mdet_final.gds
set stage [expr {[info exists ::env(FLOW_HANDOFF_STAGE)] ? $::env(FLOW_HANDOFF_STAGE) : "11_eco"}]
require {[file exists $layout/$stage.odb]} "$layout/$stage.odb does not exist"
require {[file exists $gds] && [file size $gds] > 0} "$gds is missing or empty"
file delete -force $handoff
file mkdir $handoff

# Read the finished layout
read_views
read_db $layout/$stage.odb
puts "flow: read $layout/$stage.odb"

# Write the abstract
# Every layer that the block uses is closed over the whole block, M8 and M9 included, with the pins cut
# out on M5 and the supply straps on M9, so that the chip's router keeps off M1 to M7 above it.
write_abstract_lef -bloat_occupied_layers $handoff/mdet.lef
puts "flow: wrote $handoff/mdet.lef"

# Write the netlist without fill and taps
# The supply pins stay out, as in the flow's own netlist: the kit's cell models have none, and the block takes its
# supply from the bumps above it.
set fillers {}
foreach master $fill_masters { lappend fillers $master [string map {_75t_L _75t_SL} $master] }
write_verilog -remove_cells [list $tap_master {*}$fillers] $handoff/mdet.v
puts "flow: wrote $handoff/mdet.v"

# Copy the constraints and the GDS
# A revision's core period is written into the copy, so that it holds without the environment.
set channel [open $sdc]
set text [read $channel]
close $channel
if {[info exists ::env(CORE_PERIOD)]} {
    require {[regsub -line {^set core_period [0-9.]+$} $text "set core_period $::env(CORE_PERIOD)" text] == 1} \
        "no core period line in $sdc"
}
set channel [open $handoff/mdet.sdc w]
puts -nonewline $channel $text
close $channel
file copy $gds $handoff/mdet.gds
puts "flow: copied $sdc and $gds"

# Write the constraints for the timing models without the port drivers
set channel [open $sdc]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set channel [open $layout/12_handoff.sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "flow: wrote $layout/12_handoff.sdc, set_driving_cell lines left out: [expr {[llength $lines] - [llength $kept]}]"

# Write each corner's parasitics and timing model in a session of its own
# With several corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
set corner_script [file join [file dirname [file normalize [info script]]] 12_handoff_corner.tcl]
foreach corner $corners {
    set started [clock seconds]
    set ::env(FLOW_HANDOFF_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $corner_script >@ stdout 2>@ stderr} result]
    require {!$failed} "the $corner corner session failed: $result"
    puts "flow: $corner corner took [expr {[clock seconds] - $started}] s"
}

# Check that every view is there
set views {mdet.lef mdet.v mdet.sdc mdet.gds}
foreach corner $corners { lappend views mdet_$corner.lib mdet_$corner.spef }
set missing {}
foreach view $views {
    if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} { lappend missing $view }
}
require {![llength $missing]} "missing or empty views: $missing"
foreach view [concat mdet.lef [lmap corner $corners { string cat mdet_$corner.lib }]] {
    set channel [open $handoff/$view]
    set text [read $channel]
    close $channel
    require {[regexp {MACRO mdet\s|cell \("mdet"\)} $text]} "$view does not describe mdet"
}

# Write the manifest
set channel [open $handoff/manifest.txt w]
puts $channel [format "%-16s %12s  %s" file bytes md5]
foreach view $views {
    set md5 [lindex [exec md5sum $handoff/$view] 0]
    puts $channel [format "%-16s %12d  %s" $view [file size $handoff/$view] $md5]
}
close $channel
puts "flow: wrote $handoff/manifest.txt, [llength $views] views"

# Routed ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_views.tcl]
set started [clock seconds]
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN)]} { set eco_hold_margin $::env(FLOW_ECO_HOLD_MARGIN) }
set ::clock_tree_built 1
open_stage 10_finish both
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set fillers {}
foreach master $fill_masters { lappend fillers $master [string map {_75t_L _75t_SL} $master] }

# Read a corner's worst slack in ps
proc corner_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Print the worst setup and hold slack at both corners
proc report_slack {label} {
    set line "flow: $label"
    foreach corner {slow fast} {
        append line [format ", %s setup %.1f ps hold %.1f ps" $corner [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts $line
}

# Count the ends under a hold slack at either corner
proc hold_ends_under {margin} {
    with_output_to_variable text {
        report_checks -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -format end
    }
    regexp -all -line {\((MET|VIOLATED)\)\s*$} $text
}

# Count the pins over their slew or capacitance limit
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    regexp -all -line {\(VIOLATED\)\s*$} $text
}

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners 11_eco_before
puts "flow: [electrical_misses] pins over their slew or capacitance limit before the ECO"
report_slack "before the ECO"
puts "flow: [hold_ends_under $eco_hold_margin] ends under the ECO hold margin of $eco_hold_margin ps"

# Take out the fill and lock the cells where they stand
remove_fillers
set masters {}
set statuses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "flow: fill removed, [dict size $masters] cells locked"

# Buffer the test pins' nets for slew
# The functional constraints hold scan_en and test_mode constant, and the timer then gives their nets no slew, so
# repair would leave them alone; the scan enable reaches the test enable of every inferred clock gate, whose
# slew limit the sign-off holds it to. The pins are freed for the repair and held again after it.
global_route -start_incremental
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
puts "flow: [electrical_misses] pins over their slew or capacitance limit with the test pins free"
repair_design
set_case_analysis 0 $test_pins

# Put a buffer or an inverter between every port and the logic
# Placement removed the buffers that synthesis put at the ports, and repair left some ports on logic.
proc port_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $units}]
}
proc is_buffer {iterm} {
    regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set buffer_master [[ord::get_db] findMaster $port_buffer]
require {$buffer_master ne "NULL"} "no port buffer $port_buffer"
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength [lsearch -all -inline -not [lmap iterm $iterms { is_buffer $iterm }] 1]] == 0} continue
    } else {
        set drivers [lsearch -all -inline [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : ""} }] ?*]
        if {[llength $drivers] != 1 || [is_buffer [lindex $drivers 0]]} continue
    }
    set name "port_buffer_[regsub -all {\W} [$bterm getName] _]"
    set inst [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            set pin [$iterm getMTerm]
            set load [$iterm getInst]
            $iterm disconnect
            [$load findITerm [$pin getName]] connect $new_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
    } else {
        # Move the driver to the new net, so that the port keeps its net and that net's name
        set driver [lindex $drivers 0]
        set pin [[$driver getMTerm] getName]
        set source [$driver getInst]
        $driver disconnect
        [$source findITerm $pin] connect $new_net
        [$inst findITerm A] connect $new_net
        [$inst findITerm Y] connect $net
    }
    $inst setLocation {*}[port_place $bterm]
    $inst setPlacementStatus PLACED
    incr port_buffers
}
global_connect
puts "flow: $port_buffers ports given a buffer"

# Repair hold at the fast corner, then setup if it misses
# Hold repair pads only the ends under the margin; by default it also pads ends that meet it, thousands of cells here.
# Setup repair may only size and buffer, so that pins change nets only on new and resized cells; it aims 2 ps
# past the clock, as the wires to come are short.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
if {[corner_slack slow max] < 0 || [corner_slack fast max] < 0} {
    free_slvt
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap \
        -skip_last_gasp -skip_cell_moves -skip_placing_again
    bar_cells
}
report_slack "after repair on the old wires"
lassign [cell_counts] cells slvt
puts [format "repair: %d of %d cells SLVT (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_cap}]]
require {$slvt <= $slvt_cap * $cells} "SLVT cells exceed [expr {100 * $slvt_cap}]% of the cells"

# Find the new and the resized cells
set added {}
set resized {}
set now 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    incr now
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed [expr {[dict size $masters] + [llength $added] - $now}]
puts "flow: [llength $added] cells added, [llength $resized] cells resized, $removed removed"
require {$removed == 0} "repair removed $removed cells"

# Place the new and resized cells, then give the others their status back
foreach inst $resized { $inst setPlacementStatus PLACED }
detailed_placement
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}

# Take the wires off every net whose pins changed
proc clear_wire {net} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    return 1
}
set changed {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set changed [$net getName] $net }
    }
}
set rerouted 0
dict for {name net} $changed { incr rerouted [clear_wire $net] }
puts "flow: $rerouted nets to route again"

# Route the changes globally
set failed [catch {global_route -end_incremental -congestion_report_file $reports/11_congestion.rpt} result]
require {!$failed} "global routing of the ECO left overflow ($result)"

# Route the changes in detail
# The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch; the
# wires of that pin's net are taken off as well and the route runs again.
set_thread_count $::env(FLOW_ROUTE_THREADS)
file delete $layout/11_eco.stop
set tries 0
while {1} {
    incr tries
    set failed [catch {detailed_route -output_drc $reports/11_route_drc.rpt -drc_report_iter_step 4 \
        -droute_time_limit $route_time_limit -droute_stop_file $layout/11_eco.stop -verbose 1} result]
    if {!$failed} break
    require {[string match *DRT-1231* $result] && $tries < 4} "detailed routing stopped: $result"
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;'\"]+} $result] {
        set word [string trimright $word .]
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && ![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] $net
            incr cleared [clear_wire $net]
        }
    }
    require {$cleared > 0} "detailed routing stopped on pins without access, and no net to clear was found: $result"
    incr rerouted $cleared
    puts "route: $cleared more nets cleared after pins without access, try [expr {$tries + 1}]"
}
set_thread_count $::env(FLOW_THREADS)
set violations 0
if {[file exists $reports/11_route_drc.rpt]} {
    set channel [open $reports/11_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "route: $violations violations left by the router, $rerouted nets routed again"

# Fill every gap in the rows and join the new supply pins
filler_placement $fillers
global_connect
set failed [catch {check_placement -verbose} result]
require {!$failed} "placement is not legal after fill: $result"

# Check the grid, the antennas and the wires
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} result]
    require {!$failed} "the $net grid is not connected: $result"
}
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
require {$antennas == 0} "$antennas antenna violations; see $reports/11_antennas.rpt"
drt::check_drc -output_file $reports/11_drc.rpt
set channel [open $reports/11_drc.rpt]
set drc [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "flow: $drc routing violations after fill, $antennas antenna violations"
require {$violations == 0} "$violations violations left by the router; see $reports/11_route_drc.rpt"
require {$drc == 0} "$drc routing violations; see $reports/11_drc.rpt"

# Write the database and the final views, before extraction drops the router's patches
save_stage 11_eco
write_final_views $fillers

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners 11_eco
report_stage 11_eco
report_slack "after the ECO"
puts "flow: [hold_ends_under $eco_hold_margin] ends under the ECO hold margin after the ECO"
unset_case_analysis $test_pins
set electrical [electrical_misses]
set_case_analysis 0 $test_pins
puts "flow: $electrical pins over their slew or capacitance limit after the ECO, test pins free"
puts "flow: ECO took [expr {[clock seconds] - $started}] s"
require {$electrical == 0} "$electrical pins over their slew or capacitance limit after the ECO"
foreach corner {slow fast} {
    require {[corner_slack $corner max] >= 0} "setup misses at the $corner corner after the ECO"
    require {[corner_slack $corner min] >= 0} "hold misses at the $corner corner after the ECO"
}

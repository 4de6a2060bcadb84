# Routed ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_views.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_common.tcl]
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

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners 11_eco_before
puts "flow: [electrical_misses] pins over their slew or capacitance limit before the ECO"
report_slack "before the ECO"
puts "flow: [hold_ends_under $eco_hold_margin] ends under the ECO hold margin of $eco_hold_margin ps"

# Take out the fill and lock the cells where they stand
lock_cells
global_route -start_incremental

# Bring the moved gates' registers to the others' mean, then hold the SRAM clock lead in the plan's window, on the
# routed wires
set eco_joined_nets {}
set pads_removed [unpad_moved_gates]
puts "flow: $pads_removed pads taken out of the moved gates' chains"
puts "flow: [trim_sram_leads] SRAM clock cluster starts sized again"

# Buffer the test pins' nets for slew
# The functional constraints hold scan_en and test_mode constant, and the timer then gives their nets no slew, so
# repair would leave them alone; the scan enable reaches the test enable of every inferred clock gate, whose
# slew limit the sign-off holds it to. The pins are freed for the repair and held again after it. The repair
# keeps a margin of 2 ps, as the round of the 1,160 MHz revision does, because the routed wires of its buffers
# left a clock gate's test enable 0.01 ps over the limit without it (run r39).
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
puts "flow: [electrical_misses] pins over their slew or capacitance limit with the test pins free"
set test_slew_margin 2
repair_design -slew_margin $test_slew_margin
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
repair_hold $eco_hold_margin {*}$eco_hold_options
if {[corner_slack slow max] < 0 || [corner_slack fast max] < 0} {
    free_slvt
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$eco_setup_options
    bar_cells
}
report_slack "after repair on the old wires"
lassign [cell_counts] cells slvt
puts [format "repair: %d of %d cells SLVT (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_cap}]]
require {$slvt <= $slvt_cap * $cells} "SLVT cells exceed [expr {100 * $slvt_cap}]% of the cells"

# Place the new and resized cells
find_changes
require {$eco_removed == $pads_removed} "repair removed [expr {$eco_removed - $pads_removed}] cells"
place_changes

# Route the changes and fill the rows again
route_changes 11_eco
finish_changes 11_eco $fillers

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

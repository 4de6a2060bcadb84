# 1,160 MHz revision, round 1

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow final_views.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]
set started [clock seconds]
set stage round1

# Open the routed base layout at the revision's period
# CORE_PERIOD carries the revision's period into the functional constraints.
require {[info exists ::env(CORE_PERIOD)] && [info exists ::env(ECO_START)]} "CORE_PERIOD and ECO_START must be set"
set ::clock_tree_built 1
read_corner_views
read_db $::env(ECO_START)
read_constraints
source $platform/setRC.tcl
bar_cells
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set fillers {}
foreach master $fill_masters { lappend fillers $master [string map {_75t_L _75t_SL} $master] }
set clock_period [get_property [get_clocks clk] period]
puts "flow: clk period [format %.1f $clock_period] ps"

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners ${stage}_before
report_slack "before the round"
puts "flow: [ends_under max 0] ends miss setup, [hold_ends_under 0] miss hold"
report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_before_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/${stage}_before_paths.txt

# Keep the clock tree as it is
# The revision freezes the tree's structure, so its buffers and gates are neither sized nor swapped.
set tree_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr tree_cells
        }
    }
}
puts "flow: $tree_cells clock tree cells kept as they are"
require {$tree_cells > 0} "no clock tree cell found"

# Lock every cell where it stands
lock_cells
global_route -start_incremental

# Swap the LVT cells on the worst path to every end under a slack for their SLVT twins
# A twin has the same outline and pins, so the cell keeps its place and its wires.
proc swap_failing_paths {margin} {
    set swapped 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set inst [get_cells -quiet -of_objects $pin]
            if {[llength $inst] != 1} continue
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [get_property $inst ref_name]
            if {![string match *_75t_L $master] || [[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
            replace_cell $inst [get_lib_cells */[string range $master 0 end-1]SL]
            incr swapped
        }
    }
    return $swapped
}

# Repair setup at the slow corner in place
# Threshold swaps on the failing paths come first, as they keep every cell's outline and wires. What is left is
# repaired with sizes in the same footprint and new buffers in free sites, so that no cell of the base layout
# moves. Both aim 10 ps past the clock for the wires of the new cells.
set setup_margin 10
free_slvt
set swaps 0
for {set pass 1} {$pass <= 8} {incr pass} {
    set swapped [swap_failing_paths $setup_margin]
    incr swaps $swapped
    puts [format "repair: pass %d, %d cells swapped to SLVT, slow setup %.1f ps" $pass $swapped [corner_slack slow max]]
    if {$swapped == 0 || [corner_slack slow max] >= $setup_margin} break
}
report_slack "after $swaps threshold swaps on the old wires"
if {[corner_slack slow max] < $setup_margin} {
    set_opt_config {*}$eco_area_price
    repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal {*}$eco_setup_options
}
bar_cells
report_slack "after setup repair on the old wires"

# Repair hold at the fast corner
repair_hold $eco_hold_margin -match_cell_footprint {*}$eco_hold_options
report_slack "after hold repair on the old wires"

# Repair the slew of the test pins' nets with a margin
# The functional constraints hold scan_en and test_mode constant, so the repairs above leave their nets alone. The
# base layout's ECO repaired them to the limit, and the swaps on the scan enable's loads then took two pins 0.3 ps
# past it once the changes were routed (run r28), which the old wires did not show. The pins are freed for the
# repair and held again after it.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
puts "flow: [electrical_misses] pins over their slew or capacitance limit with the test pins free"
set test_slew_margin 2
repair_design -slew_margin $test_slew_margin -match_cell_footprint
set_case_analysis 0 $test_pins
lassign [cell_counts] cells slvt
puts [format "repair: %d of %d cells SLVT (%.1f%%, cap 32%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
require {$slvt <= 0.32 * $cells} "SLVT cells exceed 32% of the cells"

# Place the new and resized cells
find_changes
require {$eco_removed == 0} "repair removed $eco_removed cells"
place_changes
set disturbed [expr {[llength $eco_added] + $eco_moved}]
set start_cells [dict size $eco_masters]
puts [format "flow: %d cells added or moved, %.2f%% of the %d cells of the start (limit 3%%)" $disturbed \
    [expr {100.0 * $disturbed / $start_cells}] $start_cells]
require {$disturbed <= 0.03 * $start_cells} "the round adds or moves more than 3% of the cells"

# Route the changes and fill the rows again
route_changes $stage
finish_changes $stage $fillers

# Write the database and the final views, before extraction drops the router's patches
save_stage $stage
write_final_views $fillers

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners $stage
report_stage $stage
report_slack "after the round"
puts "flow: [ends_under max 0] ends miss setup, [hold_ends_under 0] miss hold"
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
set electrical [electrical_misses]
set_case_analysis 0 $test_pins
puts "flow: $electrical pins over their slew or capacitance limit after the round, test pins free"
puts "flow: round took [expr {[clock seconds] - $started}] s"
require {$electrical == 0} "$electrical pins over their slew or capacitance limit after the round"
foreach corner {slow fast} {
    require {[corner_slack $corner max] >= 0} "setup misses at the $corner corner after the round"
    require {[corner_slack $corner min] >= 0} "hold misses at the $corner corner after the round"
}

# Shared set-up for the layout stages

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. tools layout_options.tcl]
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
    source $::env(FLOW_TRIAL)
    puts "flow: trial settings from $::env(FLOW_TRIAL)"
}
set build $::env(FLOW_BUILD)
set layout $build/layout
set reports $build/reports
file mkdir $layout $reports
set_thread_count $::env(FLOW_THREADS)

# Read the views
proc read_views {} {
    global tech_lef cell_lef slvt_lef macro_lefs cell_libs slvt_libs macro_libs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $slvt_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat $cell_libs $slvt_libs $macro_libs] { read_liberty $lib }
}

# Read the views with a slow and a fast corner
proc read_corner_views {} {
    global tech_lef cell_lef slvt_lef macro_lefs cell_libs slvt_libs macro_libs fast_cell_libs fast_slvt_libs
    define_corners slow fast
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $slvt_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat $cell_libs $slvt_libs $macro_libs] { read_liberty -corner slow $lib }
    foreach lib [concat $fast_cell_libs $fast_slvt_libs $macro_libs] { read_liberty -corner fast $lib }
}

# Bar the cells that no step may use, and SLVT until timing repair
proc bar_cells {} {
    global barred_cells slvt_cells
    set_dont_use [concat $barred_cells $slvt_cells]
}

# Let timing repair take SLVT cells
proc free_slvt {} {
    global barred_cells slvt_cells
    unset_dont_use $slvt_cells
    set_dont_use $barred_cells
}

# Repair hold, with the hold cells freed for it alone
proc repair_hold {margin args} {
    global hold_cells
    if {[llength $hold_cells]} { unset_dont_use $hold_cells }
    repair_timing -hold -hold_margin $margin {*}$args
    if {[llength $hold_cells]} { set_dont_use $hold_cells }
}

# Count the standard cells and the SLVT ones among them, taps aside
proc cell_counts {} {
    global tap_master
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    list $cells $slvt
}

# Make a constraint that matches nothing stop the stage
proc strict_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::loose_$query] ne ""} continue
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::loose_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                puts "flow: FAILED QUERY $args matches nothing"
                exit 1
            }
            return $found
        }]
    }
}

# Read the constraints strictly
proc read_constraints {} {
    strict_queries
    read_sdc $::env(FLOW_SDC)
}

# Open a stage's checkpoint, at the slow corner or at both
proc open_stage {name {corners slow}} {
    global layout platform
    if {$corners eq "slow"} { read_views } else { read_corner_views }
    read_db $layout/$name.odb
    read_constraints
    source $platform/setRC.tcl
    bar_cells
}

# Save a stage's checkpoint
proc save_stage {name} {
    global layout
    write_db $layout/$name.odb
    puts "flow: saved $layout/$name.odb"
}

# Stop the stage on a failed check
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "flow: FAILED $message"
        exit 1
    }
}

# Stop on an unconstrained endpoint; scan inputs may wait for the stitch
proc require_constrained {stitched} {
    with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
    set open_ends {}
    set waiting 0
    set listing 0
    foreach line [split $found "\n"] {
        if {[regexp {unconstrained endpoints} $line]} { set listing 1; continue }
        if {[regexp {^Warning:} $line]} { set listing 0; continue }
        if {!$listing || ![regexp {^\s+(\S+)} $line -> endpoint]} continue
        if {!$stitched && [string match */SI $endpoint]} { incr waiting; continue }
        lappend open_ends $endpoint
    }
    if {[llength $open_ends]} { puts "flow: unconstrained: [lrange $open_ends 0 19]" }
    require {[llength $open_ends] == 0} "[llength $open_ends] endpoints are unconstrained"
    puts "flow: every endpoint constrained ($waiting scan inputs wait for the stitch)"
}

# Report slack and area
proc report_stage {name} {
    global reports
    set block [ord::get_db_block]
    set area 0.0
    set cell_area 0.0
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
    }
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set utilization [expr {100.0 * $area / $units / $units / $core_area}]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    lassign [cell_counts] cells slvt
    set summary [format "stage %s wns_ps %.1f tns_ps %.1f hold_ps %.1f utilization_pct %.1f core_um2 %.0f cell_um2 %.0f cells %d slvt_pct %.2f" \
        $name $wns $tns $hold $utilization $core_area [expr {$cell_area / $units / $units}] $cells [expr {100.0 * $slvt / max(1, $cells)}]]
    puts "flow: $summary"
    set channel [open $reports/$name.summary w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max -group_path_count 200000 -slack_max 100 -format end > $reports/$name.ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/$name.paths.txt
}

# Report setup and hold at each corner
proc report_corners {name} {
    global reports
    set line "stage $name"
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        lassign $figures wns tns hold hold_tns
        append line [format " %s_wns_ps %.1f %s_tns_ps %.1f %s_hold_ps %.1f %s_hold_tns_ps %.1f" \
            $corner $wns $corner $tns $corner $hold $corner $hold_tns]
    }
    puts "flow: $line"
    set channel [open $reports/$name.corners w]
    puts $channel $line
    close $channel
}

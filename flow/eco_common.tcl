# Routed ECO steps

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

# Count the ends under a slack at either corner
proc ends_under {side margin} {
    with_output_to_variable text {
        report_checks -path_delay $side -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -format end
    }
    regexp -all -line {\((MET|VIOLATED)\)\s*$} $text
}

# Count the ends under a hold slack at either corner
proc hold_ends_under {margin} {
    ends_under min $margin
}

# Count the pins over their slew or capacitance limit
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set misses [regexp -all -line {\(VIOLATED\)\s*$} $text]
    if {$misses > 0} { puts $text }
    return $misses
}

# Take out the fill and lock every cell where it stands
proc lock_cells {} {
    global eco_masters eco_statuses eco_origins
    remove_fillers
    set eco_masters {}
    set eco_statuses {}
    set eco_origins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        dict set eco_masters $name [[$inst getMaster] getName]
        dict set eco_statuses $name [$inst getPlacementStatus]
        dict set eco_origins $name [$inst getOrigin]
        $inst setPlacementStatus LOCKED
    }
    puts "flow: fill removed, [dict size $eco_masters] cells locked"
}

# Find the cells added and resized since lock_cells, and count the removed ones
proc find_changes {} {
    global eco_masters eco_added eco_resized eco_removed
    set eco_added {}
    set eco_resized {}
    set now 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        incr now
        if {![dict exists $eco_masters $name]} {
            lappend eco_added $inst
        } elseif {[dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
            lappend eco_resized $inst
        }
    }
    set eco_removed [expr {[dict size $eco_masters] + [llength $eco_added] - $now}]
    puts "flow: [llength $eco_added] cells added, [llength $eco_resized] cells resized, $eco_removed removed"
}

# Tell whether a cell only changed its threshold voltage, which keeps its outline and pins
proc vt_swap_only {inst} {
    global eco_masters
    set before [dict get $eco_masters [$inst getName]]
    set after [[$inst getMaster] getName]
    expr {[regsub {_75t_S?L$} $before {}] eq [regsub {_75t_S?L$} $after {}]}
}

# Place the new and resized cells, give the others their status back, and count the cells that moved
proc place_changes {} {
    global eco_resized eco_statuses eco_origins eco_moved
    set block [ord::get_db_block]
    foreach inst $eco_resized { $inst setPlacementStatus PLACED }
    detailed_placement
    set eco_moved 0
    dict for {name status} $eco_statuses {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus $status
        if {[$inst getOrigin] ne [dict get $eco_origins $name]} { incr eco_moved }
    }
    puts "flow: $eco_moved cells of the start moved"
}

# Take the wires off a signal net; return 1 if it was one
proc clear_wire {net} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    return 1
}

# Route again every net on a pin of a new or changed cell, and every net that took the loads of a removed pad
# A threshold swap keeps the cell's pins, so its nets keep their wires.
proc route_changes {stage} {
    global eco_added eco_resized eco_joined_nets reports layout route_time_limit
    set block [ord::get_db_block]
    set changed {}
    if {[info exists eco_joined_nets]} {
        foreach net $eco_joined_nets { dict set changed [$net getName] $net }
    }
    foreach inst [concat $eco_added $eco_resized] {
        if {[lsearch -exact $eco_added $inst] < 0 && [vt_swap_only $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set changed [$net getName] $net }
        }
    }
    set rerouted 0
    dict for {name net} $changed { incr rerouted [clear_wire $net] }
    puts "flow: $rerouted nets to route again"

    # Route the changes globally
    set failed [catch {global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt} result]
    require {!$failed} "global routing of the ECO left overflow ($result)"

    # Route the changes in detail
    # The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch; the
    # wires of that pin's net are taken off as well and the route runs again.
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    file delete $layout/$stage.stop
    set tries 0
    while {1} {
        incr tries
        set failed [catch {detailed_route -output_drc $reports/${stage}_route_drc.rpt -drc_report_iter_step 4 \
            -droute_time_limit $route_time_limit -droute_stop_file $layout/$stage.stop -verbose 1} result]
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
    if {[file exists $reports/${stage}_route_drc.rpt]} {
        set channel [open $reports/${stage}_route_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    puts "route: $violations violations left by the router, $rerouted nets routed again"
    require {$violations == 0} "$violations violations left by the router; see $reports/${stage}_route_drc.rpt"
}

# Fill the rows again and check the grid, the antennas and the wires
proc finish_changes {stage fillers} {
    global reports
    filler_placement $fillers
    global_connect
    set failed [catch {check_placement -verbose} result]
    require {!$failed} "placement is not legal after fill: $result"
    foreach net {VDD VSS} {
        set failed [catch {check_power_grid -net $net} result]
        require {!$failed} "the $net grid is not connected: $result"
    }
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    require {$antennas == 0} "$antennas antenna violations; see $reports/${stage}_antennas.rpt"
    drt::check_drc -output_file $reports/${stage}_drc.rpt
    set channel [open $reports/${stage}_drc.rpt]
    set drc [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "flow: $drc routing violations after fill, $antennas antenna violations"
    require {$drc == 0} "$drc routing violations; see $reports/${stage}_drc.rpt"
}

# Midway lead of SRAM clock pins before the register mean: the least and the most, in ps
# Each pin's lead is the mean of its slow and fast leads, as the plan's window is taken midway between the corners.
proc sram_midway_leads {pins means} {
    set leads {}
    foreach pin $pins {
        set total 0.0
        foreach corner {slow fast} {
            set arrival [clock_arrival $pin $corner]
            require {$arrival ne ""} "no clk arrival at $pin at the $corner corner"
            set total [expr {$total + [dict get $means $corner] - $arrival}]
        }
        lappend leads [expr {$total / 2.0}]
    }
    list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

# The SRAM clock pins behind a net, through buffers
proc sram_pins_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found [pin_name $iterm]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# Size the first buffer of each SRAM clock cluster again on the routed wires
# The tree stage aims each cluster's middle pin at the planned lead with placement wires, and the routed clock took
# about 6 ps of it back, which left a pin 0.6 ps short of the window's foot (run r30). A cluster with a pin outside
# the window, less a margin for the ECO's own wires, gets the size of its first buffer that leaves its pins furthest
# inside. Returns the number of buffers sized.
proc trim_sram_leads {} {
    global sram_clock_lead sram_clock_tolerance sram_lead_margin clock_buffers trim_buffers
    set block [ord::get_db_block]
    set low [expr {$sram_clock_lead - $sram_clock_tolerance + $sram_lead_margin}]
    set high [expr {$sram_clock_lead + $sram_clock_tolerance - $sram_lead_margin}]
    set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
    set cells [lsort -unique [concat $clock_buffers $trim_buffers]]
    set clusters 0
    set sized 0
    foreach inst [$block getInsts] {
        if {![regexp {^sram_clock_\d+_\d+_1$} [$inst getName]]} continue
        incr clusters
        set pins [sram_pins_behind [[$inst findITerm Y] getNet]]
        require {[llength $pins] > 0} "SRAM clock cluster start [$inst getName] reaches no SRAM"
        lassign [sram_midway_leads $pins $means] least most
        set start [[$inst getMaster] getName]
        if {$least >= $low && $most <= $high} {
            puts [format "clock: SRAM cluster of %s, %d pins %.1f to %.1f ps before the mean, kept" [$inst getName] [llength $pins] $least $most]
            continue
        }
        set best [list [expr {min($least - $low, $high - $most)}] $start]
        foreach cell $cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            lassign [sram_midway_leads $pins $means] trial_least trial_most
            set margin [expr {min($trial_least - $low, $high - $trial_most)}]
            if {$margin > [lindex $best 0]} { set best [list $margin $cell] }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        lassign [sram_midway_leads $pins $means] after_least after_most
        puts [format "clock: SRAM cluster of %s, %d pins %.1f to %.1f ps before the mean with a %s, %.1f to %.1f ps with a %s" \
            [$inst getName] [llength $pins] $least $most $start $after_least $after_most [lindex $best 1]]
        if {[lindex $best 1] ne $start} { incr sized }
    }
    require {$clusters > 0} "no SRAM clock cluster starts named sram_clock_*_*_1"
    return $sized
}

# Take a buffer out: its loads move to its input net, which is returned
proc remove_pad {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    foreach load $loads {
        set pin [[$load getMTerm] getName]
        set load_inst [$load getInst]
        $load disconnect
        [$load_inst findITerm $pin] connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return $input_net
}

# Take pads out of the chains of the moved clock gates on the routed wires
# The tree stage pads the registers behind each gate that it clocks earlier for the SRAMs back to the mean of the
# other registers, with placement wires. A pad's delay is the cell's own, which extraction keeps, while the other
# branches' wire delay shrinks: on the first build of commit 0a99d16 the store's registers arrived 17.8 ps after
# the others at SS, and paths from them to the rotation unit broke the plan's skew bound. Pads beyond the first, which
# parts the registers from the SRAM branch, are taken out, the one next to the first each time, while that brings
# the registers nearer the others' mean at SS. Returns the number of pads taken out.
proc unpad_moved_gates {} {
    global eco_joined_nets
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.+)_pad_0$} [$inst getName] -> gate] && [$block findInst $gate] ne "NULL"} { lappend gates $gate }
    }
    require {[llength $gates] > 0} "no moved clock gate with a pad named GATE_pad_0"
    set registers_of {}
    set others {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] { dict set others [get_full_name $pin] 1 }
    foreach gate $gates {
        set registers [sinks_behind [[[$block findInst "${gate}_pad_0"] findITerm Y] getNet]]
        require {[llength $registers] > 0} "no registers behind ${gate}_pad_0"
        dict set registers_of $gate $registers
        foreach pin $registers { dict unset others [get_full_name [get_pins $pin]] }
    }
    set others_mean [mean_arrival [dict keys $others]]
    set removed 0
    foreach gate $gates {
        set registers [dict get $registers_of $gate]
        set first [[$block findInst "${gate}_pad_0"] findITerm A]
        while {1} {
            set late [expr {[mean_arrival $registers] - $others_mean}]
            set driver "NULL"
            foreach iterm [[$first getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            set pad [$driver getInst]
            if {![regexp {_pad_\d+$} [$pad getName]]} break
            set delay [expr {[clock_arrival [pin_name $first] slow] - [clock_arrival [pin_name [$pad findITerm A]] slow]}]
            if {$late <= $delay / 2.0} break
            set name [$pad getName]
            lappend eco_joined_nets [remove_pad $pad]
            incr removed
            puts [format "clock: gate %s, registers %.1f ps after the others' mean of %.1f ps at SS, %s of %.1f ps taken out" \
                $gate $late $others_mean $name $delay]
        }
        puts [format "clock: gate %s, registers %.1f ps after the others' mean of %.1f ps at SS" $gate $late $others_mean]
    }
    return $removed
}

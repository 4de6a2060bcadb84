# Clock tree: build the trees of both clocks and the SRAM branches; repair follows in 7_clock_tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_common.tcl]
open_stage 6_detail_place both
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off their clocks until the tree stands
# The tree builder would put them on a macro tree of its own; they get their own branch below.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    require {$net ne "NULL"} "SRAM [$inst getName] has no clock"
    dict lappend sram_clocks [$net getName] $pin
    $pin disconnect
}
puts "clock: [llength [concat {*}[dict values $sram_clocks]]] SRAM clock pins taken off [dict size $sram_clocks] clock nets"

# Build the trees of both clocks
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers {*}$tree_builder_options
set_propagated_clock [all_clocks]

# Count the port budgets from the mean arrival of the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Make a buffer at a place, from a driving net to a new net
proc place_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $output_net
}

# Run a chain of buffers from a net along an L to a place, a buffer every repeater step; return its last net
proc buffer_chain {net name x0 y0 x1 y1} {
    global clock_buffer repeater_step
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $repeater_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        set rise [expr {abs($y1 - $y0)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set net [place_buffer $clock_buffer "${name}_$step" $net $x $y]
    }
    return $net
}

# Move the loads of a net, but for the SRAM branch, behind a new buffer next to its driver; return the buffer's input pin
proc buffer_loads {net name} {
    global clock_buffer
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![string match sram_clock_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    lassign [pin_place $driver] x y
    foreach load $loads { $load disconnect }
    set output [place_buffer $clock_buffer $name $net $x $y]
    foreach load $loads { $load connect $output }
    return [[[ord::get_db_block] findInst $name] findITerm A]
}

# Size a buffer down through a list of cells to bring a measure nearest an aim, and return the cell kept
# The list runs from the strongest cell, so the search stops once the measure passes the aim.
proc trim_buffer {inst cells measure aim} {
    set start [uplevel 1 $measure]
    set best [list [expr {abs($start - $aim)}] [[$inst getMaster] getName]]
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set value [uplevel 1 $measure]
        if {abs($value - $aim) < [lindex $best 0]} { set best [list [expr {abs($value - $aim)}] $cell] }
        if {($value - $aim) * ($start - $aim) <= 0} break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    detailed_placement
    estimate_parasitics -placement
    return [lindex $best 1]
}

# Group a gate's SRAM clock pins by pin channel, facing pins together
proc channel_groups {pins} {
    global pin_channel
    set groups {}
    foreach pin [lsort -real -index 1 [lmap pin $pins { list $pin [lindex [pin_place $pin] 0] }]] {
        set pin [lindex $pin 0]
        lassign [pin_place $pin] x y
        set last [lindex $groups end]
        if {[llength $last] == 1 && abs([lindex [pin_place $last] 0] - $x) <= $pin_channel + 0.5 && abs([lindex [pin_place $last] 1] - $y) < 1.0} {
            lset groups end [list $last $pin]
        } else {
            lappend groups $pin
        }
    }
    return $groups
}

# Build a gate's SRAM branch: chains from the gate to each cluster of channels, a buffer at the foot of a long
# channel and one at its top; return the start pin of each cluster's chain with its SRAM clock pins
proc sram_branch {gate_net index pins} {
    global cluster_span row_height sram_channel_buffer pin_channel
    set driver "NULL"
    foreach iterm [$gate_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    lassign [pin_place $driver] gate_x gate_y
    set channels {}
    foreach group [channel_groups $pins] {
        lassign [pin_place [lindex $group 0]] x top
        if {[llength $group] == 2} {
            set x [expr {($x + [lindex [pin_place [lindex $group 1]] 0]) / 2.0}]
        } else {
            set x [expr {$x - $pin_channel / 2.0}]
        }
        set foot $top
        foreach pin $group {
            set box [[$pin getInst] getBBox]
            set foot [expr {min($foot, double([$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron] - 1.0)}]
        }
        lappend channels [list $x $top $foot $group]
    }
    set clusters {}
    foreach channel [lsort -real -index 0 $channels] {
        if {[llength $clusters] && [lindex $channel 0] - [lindex $clusters end 0 0] <= $cluster_span} {
            lset clusters end [concat [lindex $clusters end] [list $channel]]
        } else {
            lappend clusters [list $channel]
        }
    }
    set starts {}
    set number 0
    foreach cluster $clusters {
        set xs [lmap channel $cluster { lindex $channel 0 }]
        set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set split_y [tcl::mathfunc::min {*}[lmap channel $cluster { lindex $channel 2 }]]
        set name "sram_clock_${index}_$number"
        set net [buffer_chain $gate_net $name $gate_x $gate_y $split_x $split_y]
        set start [[[ord::get_db_block] findInst "${name}_1"] findITerm A]
        set channel_number 0
        set cluster_pins {}
        foreach channel $cluster {
            lassign $channel x top foot group
            set feed $net
            if {$top - $foot > 30.0} {
                set feed [place_buffer $sram_channel_buffer "${name}_foot_$channel_number" $net $x $foot]
            }
            set leaf [place_buffer $sram_channel_buffer "${name}_top_$channel_number" $feed $x [expr {$top - 1.0}]]
            foreach pin $group {
                $pin connect $leaf
                lappend cluster_pins [pin_name $pin]
            }
            incr channel_number
        }
        lappend starts [list $start $cluster_pins]
        incr number
    }
    return $starts
}

# Latest arrival at a list of pins, the mean of the slow and fast corners
proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { expr {([clock_arrival $pin slow] + [clock_arrival $pin fast]) / 2.0} }]
}

# Lead of a cluster's middle pin before a mean, the mean of the slow and fast corners
proc middle_lead {pins mean} {
    set arrivals [lmap pin $pins { expr {([clock_arrival $pin slow] + [clock_arrival $pin fast]) / 2.0} }]
    expr {$mean - ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# Register mean arrival, the mean of the slow and fast corners
proc corner_mean {} {
    expr {([mean_clock_arrival clk slow] + [mean_clock_arrival clk fast]) / 2.0}
}

# Report the branches as the tree builder left them
report_branches "after the tree"

# Give the SRAMs of each gate their own branch, arriving the planned lead before the register mean
set mean [corner_mean]
set target [expr {$mean - $sram_clock_lead}]
set index 0
set all_starts {}
set moved {}
dict for {net_name pins} $sram_clocks {
    set gate_net [$block findNet $net_name]
    set gate ""
    foreach iterm [$gate_net getITerms] { if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } }
    set registers [sinks_behind $gate_net]
    set register_mean [mean_arrival $registers]
    set starts [sram_branch $gate_net $index $pins]
    detailed_placement
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap start $starts { latest_arrival [lindex $start 1] }]]
    puts [format "clock: gate %s, registers at %.1f ps, SRAM pins at %.1f ps, target %.1f ps" [$gate getName] $register_mean $latest $target]

    # Clock the gate from an earlier net of the tree when its branch arrives too late
    # The registers behind the gate then get buffers back to their balanced arrival. They need one pad buffer
    # in any case, so the gate moves at least a chain step's delay earlier.
    if {$latest > $target - $sram_clock_tolerance / 2.0} {
        set clock_pin [$gate findITerm CLK]
        set needed [expr {$latest - $target + $sram_clock_tolerance / 2.0}]
        set gate_arrival [clock_arrival [pin_name $clock_pin] slow]
        lassign [pin_place $clock_pin] gate_x gate_y
        set tap [$clock_pin getNet]
        while {1} {
            set driver "NULL"
            foreach iterm [$tap getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq "NULL"} break
            set source [[$driver getInst] findITerm A]
            if {$source eq "NULL" || [$source getNet] eq "NULL"} break
            set tap [$source getNet]
            lassign [pin_place $source] tap_x tap_y
            if {[llength [$tap getBTerms]]} break
            set chain_delay [expr {$chain_step_delay * (1 + ceil((abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $repeater_step))}]
            set tap_arrival [clock_arrival [pin_name $source] slow]
            if {$gate_arrival - $tap_arrival - $chain_delay >= max($needed, $chain_step_delay)} break
        }

        # Start the feed with a buffer at a tap inside the tree
        # The chain's first wire would otherwise load the tree net, and delay the branches below it against the rest
        # (run r20). At the clock port the load delays every branch alike, and a buffer would cost the SRAMs' lead.
        $clock_pin disconnect
        set tap_net $tap
        if {![llength [$tap getBTerms]]} { set tap_net [place_buffer $clock_buffer "[$gate getName]_tap" $tap $tap_x $tap_y] }
        $clock_pin connect [buffer_chain $tap_net "[$gate getName]_feed" $tap_x $tap_y $gate_x $gate_y]

        # Separate the gate's registers from its SRAM branch, to be padded back once every gate has moved
        set pad_pin [buffer_loads $gate_net "[$gate getName]_pad_0"]
        dict set moved [$gate getName] [list $pad_pin $registers]
        detailed_placement
        estimate_parasitics -placement
        puts [format "clock: gate %s moved to %s, %.1f ps earlier" [$gate getName] [$tap getName] [expr {$gate_arrival - [clock_arrival [pin_name $clock_pin] slow]}]]
    }
    lappend all_starts {*}$starts
    incr index
}

# Pad the registers of the moved gates to the mean of the others, taking back a pad that passes it by more than it
# was short, then size the last pad down for the remainder
# The registers are counted behind the unit's own gates, and taken out of the others by the timer's names, since
# the layout database escapes brackets in names and the timer does not. Counting the gates' clock pins as registers,
# and leaving the moved registers among the others, left the store's registers 28 ps behind the others on a tree of
# BUFx8 and BUFx12 cells, and 55.1 ps of skew against setup to the rotation unit after routing (runs r25 and r28).
set others {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] { dict set others [get_full_name $pin] 1 }
dict for {name entry} $moved {
    foreach pin [lindex $entry 1] { dict unset others [get_full_name [get_pins $pin]] }
}
set others_mean [mean_arrival [dict keys $others]]
dict for {name entry} $moved {
    lassign $entry pad_pin registers
    set pads 0
    set mean [mean_arrival $registers]
    while {$mean < $others_mean && $pads < 12} {
        incr pads
        set pad_net [$pad_pin getNet]
        $pad_pin disconnect
        set output [place_buffer $pad_cell "${name}_pad_$pads" $pad_net {*}[pin_place $pad_pin]]
        $pad_pin connect $output
        detailed_placement
        estimate_parasitics -placement
        set padded [mean_arrival $registers]
        if {$padded - $others_mean > $others_mean - $mean} {
            $pad_pin disconnect
            odb::dbInst_destroy [$block findInst "${name}_pad_$pads"]
            odb::dbNet_destroy $output
            $pad_pin connect $pad_net
            incr pads -1
            estimate_parasitics -placement
            break
        }
        set mean $padded
    }
    set last $pad_cell
    if {$pads > 0 && $mean < $others_mean} {
        set last [trim_buffer [$block findInst "${name}_pad_$pads"] $trim_buffers {mean_arrival $registers} $others_mean]
        set mean [mean_arrival $registers]
    }
    puts [format "clock: gate %s, registers at %.1f ps behind %d pad buffers, the last a %s, the others at %.1f ps" \
        $name $mean [expr {$pads + 1}] $last $others_mean]
}

# Take the register mean again, now that the gates have moved
set mean [corner_mean]

# Delay each cluster at the start of its chain while its middle pin arrives earlier than the planned lead, then size
# the chain's first buffer down for the remainder
# A delay buffer moves a cluster by 10 to 20 ps. Stopping at the first one under the window's top left the latest
# pins of a cluster 0.5 ps inside the window's foot (run r26), so the buffer that passes the lead is taken back.
set number 0
foreach start $all_starts {
    lassign $start pin pins
    set first [$pin getInst]
    set delays 0
    set lead [middle_lead $pins $mean]
    while {$lead > $sram_clock_lead && $delays < 16} {
        set net [$pin getNet]
        $pin disconnect
        set output [place_buffer $sram_delay_buffer "sram_clock_delay_${number}_$delays" $net {*}[pin_place $pin]]
        $pin connect $output
        detailed_placement
        estimate_parasitics -placement
        set delayed [middle_lead $pins $mean]
        if {$delayed < $sram_clock_lead} {
            $pin disconnect
            odb::dbInst_destroy [$block findInst "sram_clock_delay_${number}_$delays"]
            odb::dbNet_destroy $output
            $pin connect $net
            estimate_parasitics -placement
            break
        }
        set lead $delayed
        incr delays
    }
    set cell [[$first getMaster] getName]
    if {$lead > $sram_clock_lead} { set cell [trim_buffer $first $trim_buffers {middle_lead $pins $mean} $sram_clock_lead] }
    puts [format "clock: SRAM cluster %d with %d delay buffers and a %s at the chain's start, %d pins, middle %.1f ps before the mean" \
        $number $delays $cell [llength $pins] [middle_lead $pins $mean]]
    incr number
}

# Report the tree
foreach corner {slow fast} {
    lassign [sram_lead $corner] mean least most
    puts [format "clock: %s corner, register mean %.1f ps, SRAM pins %.1f to %.1f ps before it" $corner $mean $least $most]
}
report_clock_skew -clocks clk
report_clock_latency -clocks clk
report_clock_skew -clocks ring_clk
report_corners 7_tree

save_stage 7_tree

# Scan restitch in clock tree order

source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the chains of the stitch by place
set old_chains {}
set domain {}
set channel [open $layout/scan_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position flop clock
    dict lappend old_chains $chain $flop
    dict set domain $flop $clock
}
close $channel
require {[dict size $old_chains] == $core_chains + 1} "the stitch record holds [dict size $old_chains] chains"

# Find each chain's input net and the buffer in front of its output
# Repair may have taken out the stitch's output buffer, so the path from the port is walked back to the last
# flop, and a buffer is put in again where none is left.
proc output_buffer {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set buffer "NULL"
    set allowed 0
    while {1} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads } }
        require {$driver ne "NULL"} "scan_out\[$chain\] has no driver"
        if {$loads > $allowed || ![string match BUF* [[$driver getMaster] getName]]} break
        set buffer $driver
        set net [[$driver findITerm A] getNet]
        set allowed 1
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_${chain}_tree"]
        set out [odb::dbNet_create $block "scan_out_${chain}_tree"]
        $port disconnect
        $port connect $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
    }
    return $buffer
}
set chain_inputs {}
set chain_buffers {}
dict for {chain flops} $old_chains {
    set first [$block findInst [lindex $flops 0]]
    require {$first ne "NULL"} "chain $chain has lost its first flop [lindex $flops 0]"
    dict set chain_inputs $chain [[$first findITerm SI] getNet]
    dict set chain_buffers $chain [output_buffer $chain]
}

# Find an instance's place in microns
proc inst_place {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# List what a clock net drives: scan flops, and buffers or gates with the nets below them
proc clock_loads {net} {
    global domain
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $domain [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend loads [list flop $inst]
        } elseif {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads [list net [$output getNet]] }
            }
        }
    }
    return $loads
}

# Count the scan flops under each clock net and their centre
set net_stats {}
proc net_stats {net} {
    global net_stats
    set name [$net getName]
    if {[dict exists $net_stats $name]} { return [dict get $net_stats $name] }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach load [clock_loads $net] {
        lassign $load kind object
        if {$kind eq "flop"} {
            lassign [inst_place $object] x y
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        } else {
            lassign [net_stats $object] below x y
            incr count $below
            set sum_x [expr {$sum_x + $below * $x}]
            set sum_y [expr {$sum_y + $below * $y}]
        }
    }
    set stats [list $count [expr {$count ? $sum_x / $count : 0.0}] [expr {$count ? $sum_y / $count : 0.0}]]
    dict set net_stats $name $stats
    return $stats
}

# Walk a clock net depth first, taking the nearest flop or branch each time
# Flops that follow each other then share the deepest part of the tree that the walk allows.
proc walk_tree {net} {
    global order cursor_x cursor_y
    set children {}
    foreach load [clock_loads $net] {
        lassign $load kind object
        if {$kind eq "flop"} {
            lassign [inst_place $object] x y
        } else {
            lassign [net_stats $object] count x y
            if {!$count} continue
        }
        lappend children [list $kind $object $x $y]
    }
    while {[llength $children]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach child $children {
            set distance [expr {abs([lindex $child 2] - $cursor_x) + abs([lindex $child 3] - $cursor_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $children $best] kind object x y
        set children [lreplace $children $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set cursor_x $x
            set cursor_y $y
        } else {
            walk_tree $object
        }
    }
}

# Order each clock's scan flops along its tree, from the clock pin
proc tree_order {port} {
    global order cursor_x cursor_y
    set bterm [[ord::get_db_block] findBTerm $port]
    lassign [pin_place_of $bterm] cursor_x cursor_y
    set order {}
    walk_tree [$bterm getNet]
    return $order
}
proc pin_place_of {bterm} {
    set box [$bterm getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set core [tree_order clk]
set ring [tree_order ring_clk]
set walked [lsort [lmap inst [concat $core $ring] { $inst getName }]]
require {$walked eq [lsort [dict keys $domain]]} "the tree walk found [llength $walked] scan flops, the stitch record [dict size $domain]"
foreach inst $core { require {[dict get $domain [$inst getName]] eq "clk"} "[$inst getName] is on clk's tree but not in a clk chain" }

# Cut the core order into chains of equal count
set pieces {}
set count [llength $core]
for {set piece 0} {$piece < $core_chains} {incr piece} {
    lappend pieces [lrange $core [expr {$piece * $count / $core_chains}] [expr {($piece + 1) * $count / $core_chains - 1}]]
}

# Give each piece the scan ports nearest along the edge, and run it from the end nearer its input
proc piece_x {piece} {
    set sum 0.0
    foreach inst $piece { set sum [expr {$sum + [lindex [inst_place $inst] 0]}] }
    expr {$sum / [llength $piece]}
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
set by_place [lsort -real -index 1 [lmap piece $pieces { list $piece [piece_x $piece] }]]
set ports [lsort -real -index 1 [lmap chain [lsearch -all -inline -not -exact [dict keys $old_chains] $ring_chain] {
    list $chain [lindex [pin_place_of [$block findBTerm "scan_in\[$chain\]"]] 0]
}]]
set chains {}
foreach entry $by_place port $ports {
    set piece [lindex $entry 0]
    set chain [lindex $port 0]
    set scan_in [pin_place_of [$block findBTerm "scan_in\[$chain\]"]]
    set scan_out [pin_place_of [$block findBTerm "scan_out\[$chain\]"]]
    set forward [expr {[distance $scan_in [inst_place [lindex $piece 0]]] + [distance [inst_place [lindex $piece end]] $scan_out]}]
    set backward [expr {[distance $scan_in [inst_place [lindex $piece end]]] + [distance [inst_place [lindex $piece 0]] $scan_out]}]
    if {$backward < $forward} { set piece [lreverse $piece] }
    dict set chains $chain $piece
}
dict set chains $ring_chain $ring

# Keep synchronizer first stages off the chain ends
set flops [lmap inst [concat $core $ring] { list $inst [dict get $domain [$inst getName]] }]
set first_stage [first_stages $flops $domain]
dict for {chain piece} $chains {
    dict set chains $chain [lmap entry [lindex [first_stage_inside [list [lmap inst $piece { list $inst }]] $first_stage] 0] { lindex $entry 0 }]
}

# Take every scan input off its net
set old_nets {}
dict for {chain flops} $old_chains {
    foreach name $flops {
        set si [[$block findInst $name] findITerm SI]
        dict set old_nets [[$si getNet] getName] 1
        $si disconnect
    }
    set input [[dict get $chain_buffers $chain] findITerm A]
    dict set old_nets [[$input getNet] getName] 1
    $input disconnect
}

# Stitch each chain again from its input net to its output buffer
set record [open $layout/scan_chains_tree.tsv w]
puts $record "chain\tposition\tflop\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
    set net [dict get $chain_inputs $chain]
    set position 0
    foreach inst [dict get $chains $chain] {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $record "$chain\t$position\t[$inst getName]\t[dict get $domain [$inst getName]]"
        incr position
    }
    set buffer [dict get $chain_buffers $chain]
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set piece [dict get $chains $chain]
    puts [format "scan: chain %2d restitched, %5d flops, %s to %s" $chain [llength $piece] [[lindex $piece 0] getName] [[lindex $piece end] getName]]
}
close $record

# Remove the buffers and inverters that drove only scan inputs, back to the first cell with other loads
set removed 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL" || ![passes_one $driver]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "scan: [dict size $chains] chains restitched along the clock trees, $removed buffers and inverters left without loads removed"

# Check that no net left behind carries a scan port's name
# The sign-off reads such a net from the DEF as a second driver of the port.
foreach chain [dict keys $chains] {
    set port [$block findBTerm "scan_out\[$chain\]"]
    foreach name [list "scan_out\[$chain\]" "scan_out\\\[$chain\\\]"] {
        set net [$block findNet $name]
        require {$net eq "NULL" || $net eq [$port getNet]} "net $name is left behind beside the port's net [[$port getNet] getName]"
    }
}

# Shared procedures of the layout checks

# Report one finding
proc verdict {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check: ok      $message"
    } else {
        puts "check: FAILED  $message"
        incr failures
    }
}

# Check the pins: south edge, signal layers, in the pin file's order
proc check_pins {block pin_file} {
    set pins {}
    set channel [open $pin_file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend pins $line }
    }
    close $channel
    set placed {}
    set off_edge {}
    set wrong_layer {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend wrong_layer [$bterm getName] }
                if {[$box yMin] != 0} { lappend off_edge [$bterm getName] }
                lappend placed [list [$box xMin] [$bterm getName]]
            }
        }
    }
    require {[llength $pins] > 0 && [llength $placed] > 0} "no pins in $pin_file or in the layout"
    set order [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
    verdict {[llength $off_edge] == 0} "[llength $placed] pins on the south edge ([llength $off_edge] elsewhere)"
    verdict {[llength $wrong_layer] == 0} "signal pins on M1 to M7 ([llength $wrong_layer] elsewhere)"
    set misplaced [lsearch -all -not -exact [lmap want $pins got $order { expr {$want eq $got} }] 1]
    verdict {$order eq $pins} "pins west to east in the order of $pin_file ([llength $misplaced] out of place)"
}

# Trace a net back through buffers and inverters to its root
proc root_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { set next [[$inst findITerm A] getNet] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return $net
}
proc port_behind {net} {
    set bterms [[root_net $net] getBTerms]
    expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}
}

# Check the scan chains against a record of the stitch
proc check_chains {block record} {
    global core_chains ring_chain
    set chain_of {}
    set channel [open $record]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] chain position flop clock
        dict lappend chain_of $chain [list $position $flop $clock]
    }
    close $channel
    set flops {}
    set plain_flops {}
    set enable_faults 0
    set gates 0
    set gate_faults 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
            lappend flops [$inst getName]
            if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} { incr enable_faults }
        } elseif {[string match DFF* $name]} {
            lappend plain_flops [$inst getName]
        } elseif {[string match ICG* $name]} {
            incr gates
            set net [[$inst findITerm SE] getNet]
            if {$net eq "NULL" || [port_behind $net] ne "scan_en"} { incr gate_faults }
        }
    }
    set chained [concat {*}[lmap {chain entries} $chain_of { lmap entry $entries { lindex $entry 1 } }]]
    verdict {[dict size $chain_of] == $core_chains + 1} "[dict size $chain_of] scan chains"
    verdict {[lsort $chained] eq [lsort $flops]} "[llength $chained] chained flops, [llength $flops] scan flops in the design"
    verdict {$enable_faults == 0} "scan enable reaches every scan flop ($enable_faults not)"
    verdict {$gate_faults == 0} "scan enable reaches the test enable of every clock gate ($gate_faults of $gates not)"
    set lengths {}
    set chain_faults 0
    dict for {chain entries} $chain_of {
        set clocks [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
        set want [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
        if {$clocks ne $want} { incr chain_faults }
        if {$chain != $ring_chain} { lappend lengths [llength $entries] }

        # Follow the chain through the netlist from its scan input
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach entry [lsort -integer -index 0 $entries] {
            set inst [$block findInst [lindex $entry 1]]
            set si [$inst findITerm SI]
            if {[$si getNet] eq "NULL" || [root_net [$si getNet]] ne [root_net $net]} { incr chain_faults }
            set net [[$inst findITerm QN] getNet]
        }
        set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
        if {[root_net $out] ne [root_net $net]} { incr chain_faults }
    }
    verdict {$chain_faults == 0} "chains on their clocks and connected from scan_in to scan_out ($chain_faults faults)"
    verdict {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
        "core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    verdict {[llength $plain_flops] <= 4} "[llength $plain_flops] flops off the chains: [lrange $plain_flops 0 3]"
}

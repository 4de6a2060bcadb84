# Clock tree procedures shared by the tree and repair stages

# Read a pin's rising clock arrival at a corner, midway between early and late
proc clock_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner [get_pins $pin_name] }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Find a pin's place in microns
proc pin_place {iterm} {
    set box [$iterm getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Name an instance pin for the timer
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Measure the register mean and the SRAM arrivals at both corners
proc sram_lead {corner} {
    set mean [mean_clock_arrival clk $corner]
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [clock_arrival "[$inst getName]/clk" $corner]
        if {$arrival ne ""} { lappend leads [expr {$mean - $arrival}] }
    }
    list $mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

# Mean slow arrival over a sample of pins
proc mean_arrival {pins} {
    set step [expr {max(1, [llength $pins] / 200)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set arrival [clock_arrival [lindex $pins $index] slow]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / max(1, $count)}
}

# Collect the register clock pins behind a net, through buffers and, unless told not to, clock gates
proc sinks_behind {net {through_gates 1}} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output "NULL"
            if {[string match BUF* $master]} { set output [$inst findITerm Y] }
            if {$through_gates && [string match ICG* $master]} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found [pin_name $iterm]
            }
        }
    }
    return $found
}

# Find the clock gates on the top tree of clk, with only buffers between them and the port
proc top_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set top 1
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver "NULL"
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { set top 0; break }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$top && $net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} { lappend gates $inst }
    }
    return $gates
}

# Report the mean register arrival behind each large gate of the top tree
proc report_branches {when} {
    global branch_min_registers
    foreach gate [top_gates] {
        set registers [sinks_behind [[$gate findITerm GCLK] getNet]]
        if {[llength $registers] < $branch_min_registers} continue
        set mean [mean_arrival $registers]
        puts [format "clock: %s, gate %s, %d registers at %.1f ps" $when [$gate getName] [llength $registers] $mean]
    }
}

# Scan chain procedures

# Trace a clock net back through gates and buffers to its port
set clock_of_net {}
proc clock_source {net} {
    global clock_of_net
    set seen {}
    set source ""
    while {$net ne "NULL" && [llength $seen] < 64} {
        set name [$net getName]
        if {[dict exists $clock_of_net $name]} { set source [dict get $clock_of_net $name]; break }
        lappend seen $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set source [[lindex $bterms 0] getName]; break }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
            break
        }
        set net $next
    }
    foreach name $seen { dict set clock_of_net $name $source }
    return $source
}

# Tell buffers and inverters, which pass one signal on
proc passes_one {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Find the first stages of synchronizers: flops fed from the other clock's flops through buffers and inverters
# alone, since the flops' inverted outputs and the repairs put such cells between the two stages.
proc first_stages {flops domain} {
    set first_stage {}
    foreach entry $flops {
        lassign $entry inst source
        set net [[$inst findITerm D] getNet]
        for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} break
            set name [$driver getName]
            if {[dict exists $domain $name]} {
                if {[dict get $domain $name] ne $source} { dict set first_stage [$inst getName] 1 }
                break
            }
            if {![passes_one $driver]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return $first_stage
}

# Move a synchronizer's first stage away from the end of each chain
proc first_stage_inside {chains first_stage} {
    lmap chain $chains {
        set end [expr {[llength $chain] - 1}]
        for {set index $end} {$index > 0 && [dict exists $first_stage [[lindex $chain $index 0] getName]]} {incr index -1} {}
        if {$index != $end} { set chain [concat [lrange $chain 0 $index-1] [lrange $chain $index+1 end] [list [lindex $chain $index]]] }
        set chain
    }
}

# Give a pin an output net
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# Remove what drove a port before it was rewired, back to the first cell with other loads
proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} return
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex [lsearch -all -inline -not -exact $inputs NULL] 0]
        if {$net eq ""} return
    }
}

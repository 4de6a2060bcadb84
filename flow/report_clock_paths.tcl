# Clock path and scan hop report

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_common.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE) both
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set out $::env(OUT)
file mkdir $out

# Read a pin's rising clock arrival (midway between early and late) at a corner, or fail
proc arrival_of {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner [get_pins $pin_name] }
    if {![regexp {\((ring_clk|clk) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        puts "clock_paths: FAILED no clock arrival at $pin_name"
        exit 1
    }
    expr {($early + $late) / 2.0}
}

# The drivers of a clock net from the port down, each as {instance kind}, cached by net
# Kinds: gate (a clock gate), pad (a buffer padding a moved gate's registers), feed (a moved
# gate's feed chain and its tap), sram (the SRAM branches), tree (the tree builder's buffers).
set path_of {}
set root_of {}
proc kind_of {name master} {
    if {[string match ICG* $master]} { return gate }
    if {[string match *_pad_* $name]} { return pad }
    if {[string match *_feed_* $name] || [string match *_tap $name]} { return feed }
    if {[string match sram_clock_* $name]} { return sram }
    return tree
}
proc driver_path {net} {
    global path_of root_of
    set name [$net getName]
    if {[dict exists $path_of $name]} { return [dict get $path_of $name] }
    set path {}
    if {[llength [$net getBTerms]]} {
        dict set root_of $name [[lindex [$net getBTerms] 0] getName]
    } else {
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} {
            puts "clock_paths: FAILED clock net $name has no driver"
            exit 1
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            puts "clock_paths: FAILED clock driver [$inst getName] ($master) has no input"
            exit 1
        }
        set path [concat [driver_path [$input getNet]] [list [list [$inst getName] [kind_of [$inst getName] $master] [pin_name $driver]]]]
        dict set root_of $name [dict get $root_of [[$input getNet] getName]]
    }
    dict set path_of $name $path
    return $path
}

# Each register's clock path and the delay of each kind along it at the slow corner
set arrival_at {}
proc cached_arrival {pin corner} {
    global arrival_at
    if {![dict exists $arrival_at $pin $corner]} { dict set arrival_at $pin $corner [arrival_of $pin $corner] }
    dict get $arrival_at $pin $corner
}
set register_table [open $out/registers.tsv w]
puts $register_table "register\tclock\tslow_ps\tfast_ps\tlevels\tgates\tpads\tfeeds\ttree_ps\tgate_ps\tpad_ps\tfeed_ps\tsram_ps\twire_ps\ttop_gate"
set register_path {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [file tail $name]]
    set path [driver_path [$iterm getNet]]
    dict set register_path [$inst getName] $path
    set slow [cached_arrival $name slow]
    set fast [cached_arrival $name fast]
    set spent [dict create tree 0.0 gate 0.0 pad 0.0 feed 0.0 sram 0.0]
    set counts [dict create tree 0 gate 0 pad 0 feed 0 sram 0]
    set top_gate "-"
    set previous 0.0
    set source ""
    foreach level $path {
        lassign $level driver kind output
        set at [cached_arrival $output slow]
        dict set spent $kind [expr {[dict get $spent $kind] + $at - $previous}]
        dict incr counts $kind
        if {$kind eq "gate" && $top_gate eq "-"} { set top_gate $driver }
        set previous $at
    }
    set clock [dict get $root_of [[$iterm getNet] getName]]
    puts $register_table [join [list [$inst getName] $clock [format %.1f $slow] [format %.1f $fast] [llength $path] \
        [dict get $counts gate] [dict get $counts pad] [dict get $counts feed] \
        {*}[lmap kind {tree gate pad feed sram} { format %.1f [dict get $spent $kind] }] \
        [format %.1f [expr {$slow - $previous}]] $top_gate] "\t"]
}
close $register_table
puts "clock_paths: [dict size $register_path] registers traced, [dict size $path_of] clock nets"

# The shared part of two registers' clock paths: common levels and the fast corner's arrival at the split
proc shared {launch capture} {
    global register_path
    set a [dict get $register_path $launch]
    set b [dict get $register_path $capture]
    set common 0
    while {$common < [llength $a] && $common < [llength $b] && [lindex $a $common 0] eq [lindex $b $common 0]} { incr common }
    set split 0.0
    if {$common} { set split [cached_arrival [lindex $a $common-1 2] fast] }
    set same_leaf [expr {$common == [llength $a] && $common == [llength $b]}]
    set gate_a [lsearch -all -inline -index 1 $a gate]
    set gate_b [lsearch -all -inline -index 1 $b gate]
    set same_gate [expr {[lindex $gate_a end 0] eq [lindex $gate_b end 0]}]
    set same_top [expr {[lindex $gate_a 0 0] eq [lindex $gate_b 0 0]}]
    set moved [expr {[llength [lsearch -all -index 1 $a pad]] || [llength [lsearch -all -index 1 $b pad]]}]
    list $common [llength $a] [llength $b] $split $same_leaf $same_gate $same_top $moved
}

# Hold slack at every scan input at the fast corner, from the timer's worst path to it
proc plain {name} { string map [list "\\" ""] $name }
with_output_to_variable text { report_checks -path_delay min -scene fast -to [get_pins */SI] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9 -format end }
set si_slack {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> end required arrival slack]} {
        dict set si_slack $end $slack
    }
}
puts "clock_paths: [dict size $si_slack] scan inputs timed"
proc hold_slack {pin} {
    global si_slack
    set name [plain $pin]
    if {![dict exists $si_slack $name]} {
        puts "clock_paths: FAILED no hold path to $pin"
        exit 1
    }
    dict get $si_slack $name
}

# Every scan hop: the launch flop's output to the next flop's scan input
set record [expr {[info exists ::env(SCAN_RECORD)] ? $::env(SCAN_RECORD) : "$layout/scan_chains.tsv"}]
set channel [open $record]
gets $channel
set chains {}
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position flop clock
    dict lappend chains $chain $flop
}
close $channel
set hop_table [open $out/scan_hops.tsv w]
puts $hop_table "chain\tlaunch\tcapture\thold_fast_ps\tcommon\tlaunch_levels\tcapture_levels\tsplit_fast_ps\tlaunch_fast_ps\tcapture_fast_ps\tsame_leaf\tsame_gate\tsame_top\tmoved"
set hops 0
dict for {chain flops} $chains {
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set launch [lindex $flops $index-1]
        set capture [lindex $flops $index]
        set slack [hold_slack "$capture/SI"]
        lassign [shared $launch $capture] common levels_a levels_b split same_leaf same_gate same_top moved
        puts $hop_table [join [list $chain $launch $capture $slack $common $levels_a $levels_b [format %.1f $split] \
            [format %.1f [cached_arrival $launch/CLK fast]] [format %.1f [cached_arrival $capture/CLK fast]] \
            $same_leaf $same_gate $same_top $moved] "\t"]
        incr hops
    }
}
close $hop_table
puts "clock_paths: $hops scan hops measured"

# Every hold miss at the fast corner, with its worst path's start and the shared clock path
with_output_to_variable text { report_checks -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary }
set raw [open $out/hold_misses.txt w]
puts $raw $text
close $raw
set miss_table [open $out/hold_misses.tsv w]
puts $miss_table "start\tend\tslack_ps\tcommon\tlaunch_levels\tcapture_levels\tsplit_fast_ps\tsame_leaf\tsame_gate\tsame_top\tmoved\tkind"
set misses 0
set unread 0
set plain_name {}
foreach name [dict keys $register_path] { dict set plain_name [plain $name] $name }
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\((\S+)\)\s+(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s*$} $line -> start start_cell end end_cell slack]} {
        if {[regexp {^\S+\s+\(} $line]} { incr unread }
        continue
    }
    set launch [expr {[dict exists $plain_name [file dirname $start]] ? [dict get $plain_name [file dirname $start]] : ""}]
    set capture [expr {[dict exists $plain_name [file dirname $end]] ? [dict get $plain_name [file dirname $end]] : ""}]
    set kind [expr {[string match */SI $end] ? "scan" : "data"}]
    if {[string match fakeram* $end_cell]} { set kind sram }
    if {$launch ne "" && $capture ne ""} {
        set figures [shared $launch $capture]
    } else {
        set figures {- - - - - - - -}
        if {$kind ne "sram"} { set kind port }
    }
    puts $miss_table [join [concat [list $start $end $slack] $figures [list $kind]] "\t"]
    incr misses
}
close $miss_table
if {$unread} {
    puts "clock_paths: FAILED $unread lines of the hold report were not read"
    exit 1
}
puts "clock_paths: $misses hold misses at the fast corner"

# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(FLOW_HANDOFF_CORNER)
set mode $::env(FLOW_HANDOFF_MODE)
set mode_sdc $::env(FLOW_HANDOFF_MODE_SDC)
set spef $handoff/mdet_$corner.spef
set written_sdc $handoff/mdet_${mode}_$corner.sdc
require {[file exists $mode_sdc]} "no constraints $mode_sdc for the mode $mode"
require {[file exists $spef] && [file size $spef] > 0} "no parasitics in $spef"

# Read the layout and its wires ahead of the constraints
# The constraints count the port budgets from the clock arrival that the timer has when they are read, so the wires
# must be in by then, as in the sign-off.
read_corner $corner
read_db $layout/$handoff_stage.odb
read_spef $spef

# Read the mode's own constraints
set ::clock_tree_built 1
strict_queries
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Find the register that each clock's budgets count from, and its arrival
# The constraints take the register nearest the registers' mean arrival as reference pin. The timer then adds its
# late arrival to a late input budget and its early arrival to an early one. An output's required time takes the
# early arrival for setup and the late one for hold.
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    require {[llength $words] == 4 && [lindex $words 2] eq "-reference_pin"} "$clock has no reference register: $words"
    set register [lindex $words 3]
    with_output_to_variable text { report_arrival -digits 6 $register }
    require {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} \
        "no rising arrival of $clock at [get_full_name $register]: $text"
    dict set arrivals $clock [dict create register [get_full_name $register] mean [mean_clock_arrival $clock] \
        early $early late $late period [get_property [get_clocks $clock] period]]
    puts [format "flow: %s %s corner, %s arrives %.3f to %.3f ps at %s, register mean %.3f ps" $mode $corner $clock \
        $early $late [get_full_name $register] [mean_clock_arrival $clock]]
}

# Record the timing under the mode's own constraints
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: %s %s corner, worst setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
set channel [open $layout/12_handoff_${mode}_$corner.slack w]
puts $channel "port\tsetup_ps\thold_ps"
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    if {[get_property $object direction] ni {input output}} continue
    puts $channel [format "%s\t%s\t%s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $channel
set channel [open $layout/12_handoff_${mode}_$corner.arrival w]
puts $channel "clock\tperiod_ps\tregister\tmean_ps\tearly_ps\tlate_ps"
dict for {clock figures} $arrivals {
    puts $channel [join [list $clock {*}[lmap key {period register mean early late} { dict get $figures $key }]] "\t"]
}
puts $channel "worst\t$setup\t$hold"
close $channel

# Rewrite the mode's constraints with the budgets as numbers
set channel [open $mode_sdc]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set numbers [interp create -safe]
set outside {}
set outputs [dict map {clock figures} $arrivals { list }]
set written {}
set in_lookup 0
foreach line $lines {

    # Take the environment's value, or the default, for a variable that the environment may set
    if {$in_lookup} {
        if {[regexp {^\s*set (\w+) \$::env\((\w+)\)\s*$} $line -> name variable] && [info exists ::env($variable)]} {
            set at [lsearch -regexp $written "^set $name \\S+\$"]
            require {$at >= 0} "no default for $name in $mode_sdc"
            lset written $at "set $name $::env($variable)"
            $numbers eval [list set $name $::env($variable)]
        }
        if {[regexp {^\}\s*$} $line]} { set in_lookup 0 }
        continue
    }
    if {[regexp {^\s*if \{\[info exists ::env\((\w+)\)\]\} \{\s*$} $line -> variable]} {
        for {set at [expr {[llength $written] - 1}]} {$at >= 0 && [string trim [lindex $written $at]] ne ""} {incr at -1} {
            if {[string match "#*$variable*" [lindex $written $at]]} { set written [lreplace $written $at $at] }
        }
        set in_lookup 1
        continue
    }

    # Replace the arrival procedures by the arrivals
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        require {[file tail $file] eq "sdc.tcl"} "$mode_sdc sources $file, which the hand-off cannot replace"
        if {[string match "#*" [lindex $written end]]} { set written [lrange $written 0 end-1] }
        lappend written "# Count port budgets from the registers' clock arrival" \
            "# The flow's constraints count each budget from the clock arrival at the register nearest the registers' mean," \
            "# which only a timer with the layout can find. Here that register's arrival at the $corner corner is added in:" \
            "# the late arrival to the -max input budgets and the early one to the -min inputs, and for outputs the early" \
            "# arrival to the -max budgets and the late one to the -min budgets, in ps."
        dict for {clock figures} $arrivals {
            lappend written [format "#   %-9s early %8.3f  late %8.3f  register mean %8.3f  at %s" $clock \
                [dict get $figures early] [dict get $figures late] [dict get $figures mean] [dict get $figures register]]
        }
        continue
    }
    if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
        require {[dict exists $arrivals $clock]} "no arrival for $clock"
        dict set outside $name $clock
        continue
    }

    # Write each budget as a number from the clock's edge
    if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)\s+(.*)$} $line -> indent command name rest]} {
        require {[dict exists $outside $name]} "$name is no clock arrival in: $line"
        require {[regexp {^(?:(-max|-min)\s+)?(\[expr \{[^\}]*\}\]|-?[0-9.]+)\s+(.+)$} $rest -> side value ports]} \
            "cannot read the budget in: $line"
        if {[regexp {^\[expr \{(.*)\}\]$} $value -> formula]} { set value [$numbers eval [list expr $formula]] }
        set clock [dict get $outside $name]
        set figures [dict get $arrivals $clock]
        if {$command eq "set_output_delay" && $side ne "-min" && $ports ni [dict get $outputs $clock]} {
            dict lappend outputs $clock $ports
        }
        foreach side [expr {$side eq "" ? {-max -min} : [list $side]}] {
            if {$command eq "set_input_delay"} {
                set delay [expr {$value + [dict get $figures [expr {$side eq "-max" ? "late" : "early"}]]}]
            } else {
                set delay [expr {$value - [dict get $figures [expr {$side eq "-max" ? "early" : "late"}]]}]
            }
            lappend written [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $side $delay $ports]
        }
        continue
    }

    # Bound a pin's own paths to the outputs as the flow's constraints do
    # A bound that ignores clock latency also drops the reference register's arrival from an output budget, so these
    # paths get the bound less the early arrival that the output budgets now hold.
    if {[regexp {^(\s*)set_max_delay (\[expr \{[^\}]*\}\]|[0-9.]+) -ignore_clock_latency -from (\[get_ports [^\]]+\])\s*$} $line -> \
            indent value from]} {
        if {[regexp {^\[expr \{(.*)\}\]$} $value -> formula]} { set value [$numbers eval [list expr $formula]] }
        lappend written $line "${indent}# Its paths straight to an output get the bound less the register arrival that the output budget holds."
        dict for {clock groups} $outputs {
            if {![llength $groups]} continue
            set to [expr {[llength $groups] == 1 ? [lindex $groups 0] : "\[concat [join $groups]\]"}]
            lappend written [format "%sset_max_delay %.3f -ignore_clock_latency -from %s -to %s" $indent \
                [expr {$value - [dict get $arrivals $clock early]}] $from $to]
        }
        continue
    }

    # Keep the other lines, and the numbers that the budgets use
    if {[regexp {^set (\w+) (-?[0-9.]+)\s*$} $line -> name value]} { $numbers eval [list set $name $value] }
    lappend written $line
}
interp delete $numbers
require {!$in_lookup} "unfinished environment lookup in $mode_sdc"

# Propagate the clocks in the clock step, and name the source
set at [lindex [lsearch -all -regexp $written {^set_clock_uncertainty\s}] end]
require {$at ne ""} "no clock uncertainty in $mode_sdc"
set written [linsert $written [expr {$at + 1}] "set_propagated_clock \[all_clocks\]"]
set written [linsert $written 1 "# Written by flow/12_handoff_budget.tcl from $mode_sdc and $layout/$handoff_stage.odb, $corner corner"]
foreach line $written {
    foreach name [dict keys $outside] {
        require {![string match "*\$$name*" $line]} "$name is still used in: $line"
    }
}
set channel [open $written_sdc w]
puts $channel [join $written "\n"]
close $channel
puts "flow: wrote $written_sdc"

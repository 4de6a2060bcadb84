# Stand-alone check of one hand-off SDC

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(FLOW_HANDOFF_CORNER)
set sdc [file normalize $::env(FLOW_HANDOFF_CHECK_SDC)]
set periods $::env(FLOW_HANDOFF_CHECK_PERIODS)
set reference [expr {[info exists ::env(FLOW_HANDOFF_CHECK_SLACKS)] ? $::env(FLOW_HANDOFF_CHECK_SLACKS) : ""}]
set spread [expr {[info exists ::env(FLOW_HANDOFF_CHECK_SPREAD)] ? $::env(FLOW_HANDOFF_CHECK_SPREAD) : 0.0}]
set failures 0

proc finding {condition text} {
    set passed [uplevel 1 [list expr $condition]]
    puts "sdc: [expr {$passed ? "ok     " : "FAILED "}] $text"
    if {!$passed} { incr ::failures }
}

# Look for lines that reach outside the file
set channel [open $sdc]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set outside_lines 0
set number 0
foreach line $lines {
    incr number
    set code [string trim [lindex [split $line "#"] 0]]
    if {[string match "#*" [string trim $line]]} continue
    foreach {pattern reason} {
        {^source\M} "sources a file"
        {(::|\$|\m)env\(|getenv} "reads the environment"
        {at_mean_arrival|mean_clock_arrival|clock_arrival::} "calls the sign-off's arrival procedures"
        {-reference_pin} "counts from a pin inside the block"
        {\mexec\M|\mopen\M} "runs a program or opens a file"
    } {
        if {[regexp -- $pattern $code]} {
            puts "sdc: line $number $reason: $line"
            incr outside_lines
        }
    }
}
finding {$outside_lines == 0} "$outside_lines lines of [file tail $sdc] reach outside it"

# Read the hand-off netlist and wires with the corner's Liberty
read_corner $corner
read_verilog $handoff/mdet.v
link_design mdet
read_spef $handoff/mdet_$corner.spef

# Refuse other files, the environment and unknown commands while the constraints are read
# The sign-off's SDC procedures are installed on this machine, so a source line would otherwise pass here.
# CORE_PERIOD is set to a wrong period, so that a lookup that slips past the trace shows in the clock.
set ::env(CORE_PERIOD) 1.0
set refused {}
rename ::source ::handoff_source
proc ::source {args} {
    lappend ::refused "source [lindex $args end]"
    error "the constraints source [lindex $args end]"
}
proc refuse_environment {array name operation} {
    lappend ::refused "environment $name"
    error "the constraints read the environment variable $name"
}
trace add variable ::env read refuse_environment
puts "sdc: reading $sdc"
set failed [catch {read_sdc $sdc} message]
puts "sdc: read $sdc"
trace remove variable ::env read refuse_environment
rename ::source {}
rename ::handoff_source ::source
finding {!$failed} "read_sdc [expr {$failed ? "stopped: [string trim $message]" : "read the whole file"}]"
set refused [lsort -unique $refused]
finding {![llength $refused]} "[llength $refused] refused lookups[expr {[llength $refused] ? ": [join $refused {, }]" : ""}]"
if {$failed} {
    puts "sdc: FAILED, $failures findings"
    exit 1
}

# Check the clocks
foreach {clock period} $periods {
    set found [get_clocks -quiet $clock]
    set actual [expr {[llength $found] ? [get_property $found period] : "none"}]
    finding {[llength $found] && abs($actual - $period) < 0.001} "$clock period $actual ps (expected $period)"
    finding {[llength $found] && [get_property $found is_propagated]} "$clock propagated through the tree"
}

# Compare every port's slack with the flow's own constraints
# Data inputs arrive exactly as under the flow's constraints. An output's required time loses the clock reconvergence
# credit that the reference register earned, at most the register's spread of early to late arrival. A clock port's
# slack is the worst of its clock's paths, output paths included, so it is held to the outputs' bound.
if {$reference ne ""} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set channel [open $reference]
    gets $channel
    set compared 0
    set input_gap 0.0
    set output_gap 0.0
    set worst_port ""
    set worst_input ""
    set negative {}
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] port flow_setup flow_hold
        set object [get_ports -quiet $port]
        if {![llength $object]} {
            finding 0 "port $port of the layout is missing from the netlist"
            continue
        }
        set direction [get_property $object direction]
        foreach flow [list $flow_setup $flow_hold] side {max min} {
            set slack [get_property $object slack_$side]
            incr compared
            if {$flow eq "INF" || $slack eq "INF"} {
                if {$flow ne $slack} { finding 0 "$port $side slack $slack, under the flow's constraints $flow" }
                continue
            }
            if {$slack < 0} { lappend negative "$port $side $slack" }
            set gap [expr {$flow - $slack}]
            if {$direction eq "input" && $port ni $clock_ports} {
                if {abs($gap) > abs($input_gap)} {
                    set input_gap $gap
                    set worst_input "$port $side"
                }
            } elseif {$gap > $output_gap} {
                set output_gap $gap
                set worst_port "$port $side"
            }
            if {$gap < -0.01} { finding 0 "$port $side slack $slack ps, above the flow's $flow ps" }
        }
    }
    close $channel
    finding {abs($input_gap) <= 0.01} [format "inputs: slack within %.3f ps of the flow's constraints (%s)" $input_gap $worst_input]
    finding {$output_gap <= $spread + 0.01} [format "outputs and clocks: slack at most %.3f ps under the flow's constraints (%s; bound %.3f ps)" \
        $output_gap $worst_port $spread]
    finding {![llength $negative]} "[llength $negative] port slacks negative[expr {[llength $negative] ? ": [lrange $negative 0 9]" : ""}]"
    puts "sdc: $compared port slacks compared"
}

if {$failures} {
    puts "sdc: FAILED, $failures findings"
    exit 1
}
puts "sdc: PASS"

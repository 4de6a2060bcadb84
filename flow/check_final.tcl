# Final layout check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] check_common.tcl]
read_corner_views
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "11_eco"}]
require {[file exists $layout/$stage.odb]} "$layout/$stage.odb does not exist"
puts "check: reading $layout/$stage.odb"
read_db $layout/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

# Targets of the finished layout
set slvt_limit 0.32
set utilization_tolerance 0.08
set core_skew_share 0.05
set ring_skew_limit 300.0
set corners {slow fast}

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }


# Name the fill and decap masters in both flavours
set fillers {}
foreach master $fill_masters { lappend fillers $master [string map {_75t_L _75t_SL} $master] }

# Count the standard cells and the SLVT ones among them, taps, fill and decaps aside
proc logic_counts {} {
    global tap_master fillers
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master || [$master getName] in $fillers} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    list $cells $slvt
}

# Break the design on purpose when asked, to show that the check catches it
if {[info exists ::env(FLOW_CHECK_BREAK)] && $::env(FLOW_CHECK_BREAK)} {
    lassign [logic_counts] cells slvt
    set wanted [expr {int(0.40 * $cells)}]
    set swapped 0
    foreach inst [$block getInsts] {
        if {$slvt >= $wanted} break
        set name [[$inst getMaster] getName]
        if {![string match *_75t_L $name] || $name eq $tap_master || $name in $fillers} continue
        set twin [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $name]]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
        incr slvt
        incr swapped
    }
    set sram ""
    set leaf ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$sram eq "" && [$master isBlock]} { set sram $inst }
        if {$leaf eq "" && [string match SDFH* [$master getName]] && [string match u_search.* [$inst getName]]} { set leaf [[$inst findITerm CLK] getNet] }
    }
    [$sram findITerm clk] disconnect
    [$sram findITerm clk] connect $leaf
    set late_flop ""
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set late_flop $iterm; break }
    }
    set net $leaf
    lassign [[$late_flop getInst] getLocation] flop_x flop_y
    for {set index 0} {$index < 6} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "check_break_$index"]
        set output [odb::dbNet_create $block "check_break_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $flop_x $flop_y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $late_flop disconnect
    $late_flop connect $net
    set cut_flop [[$late_flop getInst] findITerm SI]
    $cut_flop disconnect
    puts "check: breaking the design on purpose: $swapped LVT cells swapped to SLVT, tone_valid moved east of tone_ready, [$sram getName] clocked from a register leaf, [[$late_flop getInst] getName] clocked six buffers late and off its chain"
    set box [lindex [[lindex [[$block findBTerm tone_ready] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units + 0.48}]
    place_pin -pin_name tone_valid -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# Check the SLVT share
lassign [logic_counts] cells slvt
require {$cells > 0} "no standard cells in $stage"
set share [expr {double($slvt) / $cells}]
verdict {$share <= $slvt_limit} [format "SLVT %d of %d cells, %.2f%% (cap %.0f%%, plan %.0f%%)" \
    $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}] [expr {100 * $slvt_cap}]]

# Check the core outline
set core [$block getCoreArea]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict {abs($ratio - $aspect) <= 0.2 * $aspect} [format "core %.1f x %.1f um, aspect %.2f (target %.1f)" $core_width $core_height $ratio $aspect]

# Check the utilization, fill and decaps aside
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $fillers} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set used [expr {($cell_area + $macro_area) / $core_area}]
verdict {abs($used - $utilization) <= $utilization_tolerance} \
    [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2, fill %.0f um2 aside (target %.0f%%, tolerance %.0f%%)" \
    [expr {100 * $used}] $cell_area $macro_area $core_area $fill_area [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# Check the pins
check_pins $block $::env(FLOW_PINS)

# Read the constraints with propagated clocks
puts "check: reading $::env(FLOW_SDC)"
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach corner $corners { require {$corner in $scenes} "no $corner corner among the scenes $scenes" }

# Read the parasitics: a SPEF per corner when given, else extract the routed wires
if {[info exists ::env(FLOW_CHECK_SPEF)] && $::env(FLOW_CHECK_SPEF) ne ""} {
    set spefs {}
    foreach entry $::env(FLOW_CHECK_SPEF) {
        require {[regexp {^([^=]+)=(.+)$} $entry -> corner file]} "FLOW_CHECK_SPEF entry $entry is not CORNER=FILE"
        require {$corner in $corners} "FLOW_CHECK_SPEF names corner $corner; the corners are $corners"
        dict set spefs $corner $file
    }
    foreach corner $corners {
        require {[dict exists $spefs $corner]} "FLOW_CHECK_SPEF has no SPEF for the $corner corner"
        set file [dict get $spefs $corner]
        require {[file exists $file]} "$file does not exist"
        puts "check: reading $file for the $corner corner"
        read_spef -corner $corner $file
    }
} else {
    puts "check: extracting the routed wires"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Read a pin's rising clock arrival at a corner: midway, early and late
# The midway arrival is the one that the port budgets and the tree's SRAM lead count from.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} { return "" }
    list [expr {($early + $late) / 2.0}] $early $late
}

# Summarize a list of arrivals as minimum, mean and maximum
proc spread {arrivals} {
    list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
}

# Sort the register clock pins of each clock into flip-flops and SRAMs
set flops_of {}
set srams_of {}
foreach clock {clk ring_clk} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} { lappend srams $pin } else { lappend flops $pin }
    }
    require {[llength $flops] > 0} "no flip-flops on $clock"
    dict set flops_of $clock $flops
    dict set srams_of $clock $srams
    puts "check: $clock clocks [llength $flops] flip-flops and [llength $srams] SRAMs"
}
require {[llength [dict get $srams_of clk]] > 0} "no SRAM clock pins on clk"

# Measure the insertion delay and skew of each clock at each corner
set core_period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
set core_skew_limit [expr {$core_skew_share * $core_period}]
set register_mean {}
set sram_lead {}
set flop_arrival {}
foreach corner $corners {
    foreach clock {clk ring_clk} {
        set arrivals {}
        set earlies {}
        set lates {}
        set missing 0
        foreach pin [dict get $flops_of $clock] {
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival eq ""} { incr missing; continue }
            dict set flop_arrival $corner $clock [get_full_name $pin] $arrival
            lappend arrivals [lindex $arrival 0]
            lappend earlies [lindex $arrival 1]
            lappend lates [lindex $arrival 2]
        }
        require {[llength $arrivals] > 0} "no $clock arrivals at the $corner corner"
        lassign [spread $arrivals] least mean most
        dict set register_mean $corner $clock $mean
        set skew [expr {$most - $least}]
        set limit [expr {$clock eq "clk" ? $core_skew_limit : $ring_skew_limit}]
        puts [format "check: %s corner, %s insertion at %d flip-flops: min %.1f, mean %.1f, max %.1f ps" \
            $corner $clock [llength $arrivals] $least $mean $most]
        verdict {$missing == 0} "$corner corner, $clock reaches every flip-flop ($missing without an arrival)"
        set early_skew [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]
        set late_skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
        if {$clock eq "clk"} {
            puts [format "check: %s corner, clk spread over all flip-flops %.1f ps (early %.1f, late %.1f), reported, not judged" \
                $corner $skew $early_skew $late_skew]
            continue
        }
        verdict {$skew <= $limit} [format "%s corner, %s skew at the flip-flops %.1f ps (limit %.1f ps; early %.1f, late %.1f)" \
            $corner $clock $skew $limit $early_skew $late_skew]
    }

    # Check the skew that each timed register path of clk sees, against the direction that hurts its check
    # Skew takes from a path's slack only as the difference between its own capture and launch clocks, so the
    # bound is held there; registers of different branches that no path joins do not spend it.
    set arrivals [dict get $flop_arrival $corner clk]
    foreach check {max min} {
        set worst ""
        set count 0
        foreach path_end [find_timing_paths -path_delay $check -scene $corner -group_path_count 200000 -endpoint_path_count 1] {
            set launch "[get_full_name [[get_property $path_end startpoint] instance]]/CLK"
            set capture "[get_full_name [[get_property $path_end endpoint] instance]]/CLK"
            if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} continue
            incr count
            set skew [expr {[lindex [dict get $arrivals $capture] 0] - [lindex [dict get $arrivals $launch] 0]}]
            set against [expr {$check eq "max" ? -$skew : $skew}]
            if {$worst eq "" || $against > [lindex $worst 0]} { set worst [list $against $launch $capture] }
        }
        require {$count > 0} "no timed register paths of clk at the $corner corner"
        lassign $worst against launch capture
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        verdict {$against <= $core_skew_limit} [format "%s corner, clk skew against %s on %d register paths at most %.1f ps (limit %.1f ps; %s to %s)" \
            $corner $kind $count $against $core_skew_limit $launch $capture]
    }

    # Check the SRAM clock pins' lead before the register mean
    set arrivals {}
    foreach pin [dict get $srams_of clk] {
        set arrival [clock_arrival $pin clk $corner]
        require {$arrival ne ""} "no clk arrival at [get_full_name $pin] at the $corner corner"
        lappend arrivals [lindex $arrival 0]
        dict set sram_lead [get_full_name $pin] $corner [expr {[dict get $register_mean $corner clk] - [lindex $arrival 0]}]
    }
    lassign [spread $arrivals] least mean most
    set register [dict get $register_mean $corner clk]
    set lead_least [expr {$register - $most}]
    set lead_most [expr {$register - $least}]
    puts [format "check: %s corner, clk insertion at %d SRAM clock pins: min %.1f, mean %.1f, max %.1f ps" \
        $corner [llength $arrivals] $least $mean $most]
    # At one corner the pins must lead at all; the plan's window is judged midway between the corners below
    verdict {$lead_least >= 0} [format "%s corner, SRAM clock pins %.1f to %.1f ps before the register mean of %.1f ps (at least 0 here; the plan's %d to %d ps holds midway)" \
        $corner $lead_least $lead_most $register [expr {$sram_clock_lead - $sram_clock_tolerance}] [expr {$sram_clock_lead + $sram_clock_tolerance}]]
}

# Check the SRAM clock pins' lead at the middle of the corners against the plan's window
# The tree aims each SRAM branch at the planned lead midway between the corners, as the port budgets count from
# the midway arrival. The lead shrinks with the corner's delays, so the window holds for the midway figure.
set leads [lmap {pin corners} $sram_lead { expr {([dict get $corners slow] + [dict get $corners fast]) / 2.0} }]
lassign [spread $leads] least mean most
set lead_low [expr {$sram_clock_lead - $sram_clock_tolerance}]
set lead_high [expr {$sram_clock_lead + $sram_clock_tolerance}]
verdict {$least >= $lead_low && $most <= $lead_high} [format "SRAM clock pins %.1f to %.1f ps before the register mean, midway between the corners (plan %d to %d ps)" \
    $least $most $lead_low $lead_high]

# Check the scan chains against the record of the last stitch
set record [expr {[info exists ::env(FLOW_SCAN_RECORD)] ? $::env(FLOW_SCAN_RECORD) : ($scan_restitch ? "$layout/scan_chains_tree.tsv" : "$layout/scan_chains.tsv")}]
require {[file exists $record]} "no scan chain record $record"
check_chains $block $record

if {$failures} {
    puts "check: $failures findings FAILED"
    exit 1
}
puts "check: all findings pass"

# Floorplan and scan check of the placed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] check_common.tcl]
read_views
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_detail_place"}]
read_db $layout/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }


# Break the design on purpose when asked, to show that the check catches it
if {[info exists ::env(FLOW_CHECK_BREAK)] && $::env(FLOW_CHECK_BREAK)} {
    puts "check: breaking the design on purpose: one store macro turned, tone_valid moved east of tone_ready"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $store_master && [$inst getOrient] eq "MY"} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            break
        }
    }
    set box [lindex [[lindex [[$block findBTerm tone_ready] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units + 0.48}]
    place_pin -pin_name tone_valid -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# Check the core outline
set core [$block getCoreArea]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict {abs($ratio - $aspect) <= 0.2 * $aspect} [format "core %.1f x %.1f um, aspect %.2f (target %.1f)" $core_width $core_height $ratio $aspect]

# Sort the instances
set store {}
set buffer {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master getName] eq $store_master} {
        lappend store $inst
    } elseif {[$master getName] in $buffer_masters} {
        lappend buffer $inst
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / $core_width / $core_height}]
verdict {abs($used - $utilization) <= 0.08} [format "utilization %.1f%% with macros (target %.0f%% before scan, tree and repair)" \
    [expr {100 * $used}] [expr {100 * $utilization}]]

# Check the store row: north edge, facing pairs ordered by slice and bank
verdict {[llength $store] == 12} "[llength $store] store macros"
set row {}
foreach inst $store {
    set box [$inst getBBox]
    regexp -- $store_bank_pattern [$inst getName] -> bank
    regexp -- $store_slice_pattern [$inst getName] -> slice
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient] $slice $bank [$inst getName]]
}
set row [lsort -integer -index 0 $row]
set index 0
set top_gap 0.0
set pin_channels {}
set back_gaps {}
foreach entry $row {
    lassign $entry x0 x1 y0 y1 orient slice bank name
    set top_gap [expr {max($top_gap, [micron [expr {[$core yMax] - $y1}]])}]
    set pair [expr {$index / 2}]
    set want_orient [expr {$index % 2 ? "R0" : "MY"}]
    set want_slice [expr {$pair / 2}]
    set want_bank [expr {2 * ($pair % 2) + $index % 2}]
    verdict {$orient eq $want_orient && $slice == $want_slice && $bank == $want_bank} \
        "store place $index: slice $slice bank $bank $orient (want slice $want_slice bank $want_bank $want_orient)"
    if {$index > 0} {
        set gap [micron [expr {$x0 - $previous}]]
        if {$index % 2} { lappend pin_channels $gap } else { lappend back_gaps $gap }
    }
    set previous $x1
    incr index
}
verdict {$top_gap <= 0.1} [format "store row flush with the north edge (gap %.3f um)" $top_gap]
verdict {[tcl::mathfunc::min {*}$pin_channels] >= 0.9 * $pin_channel && [tcl::mathfunc::max {*}$pin_channels] <= 1.1 * $pin_channel} \
    "pin channels [lsort -unique [lmap gap $pin_channels { format %.2f $gap }]] um (target $pin_channel)"
verdict {[tcl::mathfunc::max {*}$back_gaps] <= 2.0} "back-to-back gaps [lsort -unique [lmap gap $back_gaps { format %.2f $gap }]] um"
set row_east [lindex $row end 1]
set row_bottom [lindex $row 0 2]
verdict {[micron [expr {[$core xMax] - $row_east}]] <= 0.1} "store row flush with the east edge"

# Check the tracker buffer: below the east end, pins facing west
verdict {[llength $buffer] == 3} "[llength $buffer] tracker buffer macros"
set buffer_east 0
foreach inst $buffer {
    set box [$inst getBBox]
    set buffer_east [expr {max($buffer_east, [$box xMax])}]
    verdict {[$box yMax] <= $row_bottom && [$box xMin] >= [lindex $row 0 0] + ($row_east - [lindex $row 0 0]) / 2 && [$inst getOrient] eq "R0"} \
        "tracker buffer [$inst getName] under the east half of the store row, pins west"
}
verdict {[micron [expr {[$core xMax] - $buffer_east}]] <= 0.1} "tracker buffer flush with the east edge"

# Check that every short row beside a macro has a tap
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { dict set taps_by_row [join [$inst getLocation]] 1 }
}
set short_rows 0
set untapped 0
foreach row_object [$block getRows] {
    if {[micron [[$row_object getBBox] dx]] >= $row_min_width} continue
    incr short_rows
    if {![dict exists $taps_by_row [join [$row_object getOrigin]]]} { incr untapped }
}
verdict {$untapped == 0} "$short_rows rows under $row_min_width um, $untapped of them without a tap at their start"

# Check the pins
check_pins $block $::env(FLOW_PINS)

# Check the supply layers
set supply_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply mesh on M8 and M9: [lsort [dict keys $supply_layers]]"
set signal_on_top 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] { if {[[$shape getTechLayer] getName] in {M8 M9}} { incr signal_on_top; break } }
}
verdict {$signal_on_top == 0} "$signal_on_top signal nets on M8 or M9"

# Check that the sign-off feed points lie on M9 straps of their nets
set channel [open signoff/mdet_design.toml]
set settings [read $channel]
close $channel
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
            }
        }
    }
    set points 0
    set off_strap 0
    set start [string first "sources.$net = \[" $settings]
    set end [string first "\n\]" $settings $start]
    if {$start >= 0 && $end > $start} {
        set body [string range $settings $start $end]
        foreach {match x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body] {
            incr points
            set on 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on 1; break }
            }
            if {!$on} { incr off_strap }
        }
    }
    verdict {$points > 0 && $off_strap == 0} "$points $net feed points in signoff/mdet_design.toml, $off_strap off the M9 straps"
}

# Check the scan chains against the record of the stitch
check_chains $block $layout/scan_chains.tsv

if {$failures} {
    puts "check: $failures findings FAILED"
    exit 1
}
puts "check: all findings pass"

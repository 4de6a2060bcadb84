# Floorplan, macros and pins

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $::env(FLOW_NETLIST)
link_design mdet
read_constraints
bar_cells
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sort the instances into macros and logic
set macro_area 0.0
set logic_area 0.0
set store {}
set buffer {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $store_master} { lappend store $inst } else { lappend buffer $inst }
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
puts [format "floorplan: %d store and %d buffer macros, %.0f um2; logic %.0f um2" \
    [llength $store] [llength $buffer] $macro_area $logic_area]
require {[llength $store] == 12} "the store needs 12 $store_master macros, found [llength $store]"
require {[llength $buffer] == 3} "the tracker buffer needs 3 macros, found [llength $buffer]"

# Size the core from the synthesized area
proc micron_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}
lassign [micron_size [lindex $store 0]] store_width store_height
set row_height 0.27
set site_width 0.054
set pair_width [expr {2 * $store_width + $pin_channel}]
set store_row_width [expr {6 * $pair_width + 5 * $pair_gap}]
set core_area [expr {($macro_area + $logic_area * (1 + $logic_growth)) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {max($aspect * $core_height, $store_row_width)}]
set core_height [expr {max($core_area / $core_width, $store_height + 60.0)}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set core_width [expr {ceil($core_width / $site_width / 8) * 8 * $site_width}]
if {[llength $core_size] == 2} {
    puts [format "floorplan: the netlist asks for %.2f x %.2f um; the outline stays frozen" $core_width $core_height]
    lassign $core_size core_width core_height
}
puts [format "floorplan: core %.2f x %.2f um at %.0f%% planned utilization" $core_width $core_height \
    [expr {100 * ($macro_area + $logic_area * (1 + $logic_growth)) / $core_width / $core_height}]]

# Make the die and rows
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Place a macro on its tracks, pulled back inside the core where the tracks push it out
proc place_inside {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set shift_x [expr {min(0, [$core xMax] - [$box xMax]) + max(0, [$core xMin] - [$box xMin])}]
    set shift_y [expr {min(0, [$core yMax] - [$box yMax]) + max(0, [$core yMin] - [$box yMin])}]
    if {$shift_x != 0 || $shift_y != 0} {
        set step [expr {0.048 * $units}]
        set x [expr {$x + ceil(abs($shift_x) / $step) * 0.048 * ($shift_x < 0 ? -1 : 1)}]
        set y [expr {$y + ceil(abs($shift_y) / $step) * 0.048 * ($shift_y < 0 ? -1 : 1)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
}

# Find the store macro of each bank and word slice
proc store_key {inst} {
    global store_bank_pattern store_slice_pattern
    set name [$inst getName]
    if {![regexp -- $store_bank_pattern $name -> bank] || ![regexp -- $store_slice_pattern $name -> slice]} {
        puts "floorplan: FAILED no bank and slice in the store macro name $name"
        exit 1
    }
    list $slice $bank
}
set store_by_place {}
foreach inst $store { lappend store_by_place [list {*}[store_key $inst] $inst] }
set store_by_place [lsort -integer -index 1 $store_by_place]
set store_by_place [lsort -integer -index 0 $store_by_place]

# Place the store row along the north edge, in facing pairs by slice
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set row_x [expr {$core_right - $store_row_width}]
set row_y [expr {$core_top - $store_height}]
for {set pair 0} {$pair < 6} {incr pair} {
    set west_x [expr {$row_x + $pair * ($pair_width + $pair_gap)}]
    set east_x [expr {$west_x + $store_width + $pin_channel}]
    lassign [lindex $store_by_place [expr {2 * $pair}]] slice west_bank west
    lassign [lindex $store_by_place [expr {2 * $pair + 1}]] slice east_bank east
    place_inside $west $west_x $row_y MY
    place_inside $east $east_x $row_y R0
    puts [format "floorplan: pair %d, slice %d, banks %d and %d at x %.2f" $pair $slice $west_bank $east_bank $west_x]
}

# Place the tracker buffer under the east end, pins facing west
set buffer_by_width {}
foreach inst $buffer { lappend buffer_by_width [list [lindex [micron_size $inst] 0] [$inst getName] $inst] }
set buffer_by_width [lsort -real -index 0 [lsort -index 1 $buffer_by_width]]
set right $core_right
foreach entry $buffer_by_width {
    lassign $entry width name inst
    lassign [micron_size $inst] width height
    set x [expr {$right - $width}]
    set y [expr {$row_y - $store_buffer_gap - $height}]
    place_inside $inst $x $y R0
    set right [expr {$x - $pin_channel}]
}

# Fix the macros and check them
set core [$block getCoreArea]
set boxes {}
foreach inst [concat $store $buffer] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        "macro [$inst getName] lies outside the core"
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        require {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} \
            "macros [$inst getName] and $name overlap"
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Give the pin channels rows with a tap each, so that the registers at the SRAM pins can sit there
set dbu $units
set site_object [[lindex [$block getRows] 0] getSite]
set site_step [$site_object getWidth]
set row_step [$site_object getHeight]
set orient_at {}
foreach row [$block getRows] { dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient] }
set tap [[ord::get_db] findMaster $tap_master]
set channel_rows 0
set macros [concat $store $buffer]
foreach west $macros {
    foreach east $macros {
        set a [$west getBBox]
        set b [$east getBBox]
        set gap [expr {double([$b xMin] - [$a xMax]) / $dbu}]
        if {$gap < 5.0 || $gap >= $row_min_width} continue
        set bottom [expr {max([$a yMin], [$b yMin])}]
        set top [expr {min([$a yMax], [$b yMax])}]
        if {$top <= $bottom} continue
        set halo [expr {round($macro_halo * $dbu)}]
        set core_x [$core xMin]
        set x0 [expr {$core_x + int(ceil(double([$a xMax] + $halo - $core_x) / $site_step)) * $site_step}]
        set x1 [expr {[$b xMin] - $halo}]
        set sites [expr {($x1 - $x0) / $site_step}]
        foreach y [lsort -integer [dict keys $orient_at]] {
            if {$y < $bottom + $halo || $y + $row_step > $top - $halo} continue
            set name "channel_row_[incr channel_rows]"
            odb::dbRow_create $block $name $site_object $x0 $y [dict get $orient_at $y] HORIZONTAL $sites $site_step
            set inst [odb::dbInst_create $block $tap "CHANNEL_TAP_$channel_rows"]
            $inst setOrient [dict get $orient_at $y]
            $inst setLocation $x0 $y
            $inst setPlacementStatus LOCKED
        }
    }
}
puts "floorplan: $channel_rows rows with taps in the pin channels"

# Place the pins along the south edge in the pin file's order
set pins {}
set channel [open $::env(FLOW_PINS)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pins $line
}
close $channel
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach port $ports { require {$port in $pins} "port $port is missing from the pin file" }
foreach pin $pins { require {$pin in $ports} "pin $pin of the pin file is no port" }
set pin_pitch [expr {floor(($core_width - 2.0) / ([llength $pins] - 1) / 0.048) * 0.048}]
set first_x [expr {$core_left + ($core_width - $pin_pitch * ([llength $pins] - 1)) / 2}]
set index 0
foreach pin $pins {
    set x [expr {$first_x + $index * $pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d pins on %s at a pitch of %.3f um" [llength $pins] $pin_layer $pin_pitch]

save_stage 1_floorplan

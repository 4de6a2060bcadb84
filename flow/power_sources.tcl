# Bump feed points for the drop analysis

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $layout/2_power_grid.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# Place the bumps: each rail every 50 um, VSS offset half a pitch both ways
set bump_pitch 50.0
set pad_size 16.0
set bumps {VDD {} VSS {}}
foreach {net offset} {VDD 25.0 VSS 50.0} {
    for {set y $offset} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $offset} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            dict lappend bumps $net [list $x $y]
        }
    }
}

# Put three feed points on each M9 strap under each pad
set lines {}
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                    [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
            }
        }
    }
    set points {}
    foreach bump [dict get $bumps $net] {
        lassign $bump bump_x bump_y
        foreach strap $straps {
            lassign $strap x bottom top
            if {abs($x - $bump_x) > $pad_size / 2} continue
            foreach dy {-6.0 0.0 6.0} {
                set y [expr {min(max($bump_y + $dy, $bottom + 0.5), $top - 0.5)}]
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts "grid: $net [llength [dict get $bumps $net]] bumps, [llength $points] feed points"
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
set channel [open $reports/power_sources.toml w]
puts $channel [join $lines "\n"]
close $channel
puts "grid: wrote $reports/power_sources.toml"

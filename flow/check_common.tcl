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

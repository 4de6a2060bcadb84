# Power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the core grid: rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer setting} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $setting width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts as the deck asks: the default arrays stand 34 nm apart against 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts likewise, or the GDS check fails on them.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 pins to the core grid
lassign $sram_m5_strap width pitch offset
define_pdn_grid -macro -name sram -cells $macro_masters -halo [list $macro_halo $macro_halo] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid and check it
pdngen
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} result]
    require {!$failed} "the $net grid is not connected: $result"
}

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
require {$open_pins == 0} "$open_pins supply pins are not connected"
puts "grid: VDD and VSS connected, every supply pin on its net"

save_stage 2_power_grid

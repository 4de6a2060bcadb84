# Hand-off corner set-up

set handoff $build/handoff
set handoff_stage [expr {[info exists ::env(FLOW_HANDOFF_STAGE)] ? $::env(FLOW_HANDOFF_STAGE) : "11_eco"}]
set handoff_corners {slow fast typ}
set handoff_modes {func shift}

# List one corner's Liberty files
# The SRAM views are typical only, so every corner takes the same ones.
proc corner_libs {corner} {
    global platform cell_libs slvt_libs fast_cell_libs fast_slvt_libs macro_libs
    switch -- $corner {
        slow { set libs [concat $cell_libs $slvt_libs] }
        fast { set libs [concat $fast_cell_libs $fast_slvt_libs] }
        typ {
            set libs {}
            foreach flavour {LVT SLVT} {
                foreach group {AO INVBUF OA SEQ SIMPLE} {
                    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
                }
            }
        }
        default {
            puts "flow: FAILED unknown corner $corner"
            exit 1
        }
    }
    concat $libs $macro_libs
}

# Read the LEFs and one corner's Liberty, with no other corner loaded
proc read_corner {corner} {
    global tech_lef cell_lef slvt_lef macro_lefs
    define_corners $corner
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $slvt_lef
    foreach lef $macro_lefs { read_lef $lef }
    set libs [corner_libs $corner]
    foreach lib $libs { read_liberty $lib }
    puts "flow: $corner corner, [llength $libs] libraries"
}

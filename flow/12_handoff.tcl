# Hand-off views for chip integration

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_views.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]
set started [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set logs $build/logs
set run [expr {[info exists ::env(FLOW_RUN)] && $::env(FLOW_RUN) ne "" ? $::env(FLOW_RUN) : "unnamed"}]
set extras [expr {[info exists ::env(FLOW_HANDOFF_SCRIPTS)] ? $::env(FLOW_HANDOFF_SCRIPTS) : ""}]
set mode_sdcs [dict create func $::env(FLOW_SDC) \
    shift [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : [file join [file dirname $::env(FLOW_SDC)] mdet_shift.sdc]}]]
require {[file exists $layout/$handoff_stage.odb]} "$layout/$handoff_stage.odb does not exist"
dict for {mode sdc} $mode_sdcs { require {[file exists $sdc]} "no constraints $sdc for the mode $mode" }
foreach script $extras { require {[file exists $script]} "no script $script to hand off" }
file delete -force $handoff
file mkdir $handoff $logs

# Run a script in a session of its own, with its log beside the stage's
proc run_session {script name settings} {
    global flow_dir logs
    set log $logs/12_handoff_$name.log
    dict for {variable value} $settings { set ::env($variable) $value }
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $flow_dir/$script >& $log}]
    dict for {variable value} $settings { unset ::env($variable) }
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^(flow|sdc): } $line]} { puts $line }
    }
    list $failed $text
}

# Read the finished layout
read_views
read_db $layout/$handoff_stage.odb
puts "flow: read $layout/$handoff_stage.odb"

# Write the abstract
# Every layer that the block uses is closed over the whole block, M8 and M9 included, with the pins cut
# out on M5 and the supply straps on M9, so that the chip's router keeps off M1 to M7 above it.
write_abstract_lef -bloat_occupied_layers $handoff/mdet.lef
puts "flow: wrote $handoff/mdet.lef"

# Write the netlists
# The logic netlist leaves out the supply pins, as the kit's cell models have none, and the cells without logic.
# The physical one keeps every instance, fill, taps and decaps too, with its supply connections.
set fillers {}
foreach master $fill_masters { lappend fillers $master [string map {_75t_L _75t_SL} $master] }
write_verilog -remove_cells [list $tap_master {*}$fillers] $handoff/mdet.v
write_verilog -include_pwr_gnd $handoff/mdet_pg.v
puts "flow: wrote $handoff/mdet.v and $handoff/mdet_pg.v"

# Stream the GDS from the database
set scratch_def $layout/12_handoff.def
write_def $scratch_def
set streamed [exec klayout -zz -r $stream_script -rd def=$scratch_def -rd out=$handoff/mdet.gds -rd tech=$layer_map \
    -rd lefs=[join [concat $tech_lef $cell_lef $slvt_lef $macro_lefs] ,] -rd gds=[join $cell_gds ,] 2>@1]
file delete $scratch_def
puts $streamed
require {[regexp {without layout: ([^\n]*)} $streamed -> empty]} "the stream names no cells without layout"
require {[lsort $empty] eq [lsort $macro_masters]} "cells without layout in the GDS: $empty"
puts "flow: wrote $handoff/mdet.gds, the SRAMs as empty cells"

# Write the constraints for the timing models without the port drivers
set channel [open [dict get $mode_sdcs func]]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set channel [open $layout/12_handoff.sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "flow: wrote $layout/12_handoff.sdc, set_driving_cell lines left out: [expr {[llength $lines] - [llength $kept]}]"

# Write each corner's parasitics and timing model in a session of its own
# With several corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
foreach corner $handoff_corners {
    set session_started [clock seconds]
    lassign [run_session 12_handoff_corner.tcl $corner [dict create FLOW_HANDOFF_CORNER $corner]] failed text
    require {!$failed} "the $corner corner session failed, see $logs/12_handoff_$corner.log"
    puts "flow: $corner corner took [expr {[clock seconds] - $session_started}] s"
}

# Write each mode's constraints at each corner with the port budgets as numbers
set arrivals {}
foreach mode $handoff_modes {
    foreach corner $handoff_corners {
        set settings [dict create FLOW_HANDOFF_CORNER $corner FLOW_HANDOFF_MODE $mode FLOW_HANDOFF_MODE_SDC [dict get $mode_sdcs $mode]]
        lassign [run_session 12_handoff_budget.tcl ${mode}_$corner $settings] failed text
        require {!$failed} "the $mode $corner budget session failed, see $logs/12_handoff_${mode}_$corner.log"
        set channel [open $layout/12_handoff_${mode}_$corner.arrival]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            dict set arrivals $mode $corner [lindex $fields 0] [lrange $fields 1 end]
        }
        close $channel
    }
}

# Load each SDC alone with the hand-off netlist and wires
# A line between the reading marks that warns or errs fails the file, as does any finding of the check.
proc check_sdc {sdc corner mode name} {
    global arrivals layout
    set periods {}
    set spread 0.0
    dict for {clock figures} [dict get $arrivals $mode $corner] {
        if {$clock eq "worst"} continue
        lassign $figures period register mean early late
        lappend periods $clock $period
        set spread [expr {max($spread, $late - $early)}]
    }
    set settings [dict create FLOW_HANDOFF_CORNER $corner FLOW_HANDOFF_CHECK_SDC $sdc FLOW_HANDOFF_CHECK_PERIODS $periods \
        FLOW_HANDOFF_CHECK_SLACKS $layout/12_handoff_${mode}_$corner.slack FLOW_HANDOFF_CHECK_SPREAD $spread]
    lassign [run_session 12_handoff_check.tcl $name $settings] failed text
    set reading 0
    foreach line [split $text "\n"] {
        if {[string match "sdc: reading *" $line]} { set reading 1; continue }
        if {[string match "sdc: read *" $line]} { set reading 0; continue }
        if {$reading && ![regexp {^read \S+ generated-by:} $line] && [regexp -nocase {warning|error|unknown|invalid} $line]} {
            puts "sdc: FAILED  while reading: $line"
            set failed 1
        }
    }
    list $failed $text
}
set checks {}
foreach mode $handoff_modes {
    foreach corner $handoff_corners {
        lassign [check_sdc $handoff/mdet_${mode}_$corner.sdc $corner $mode check_${mode}_$corner] failed text
        require {!$failed} "mdet_${mode}_$corner.sdc does not stand alone, see $logs/12_handoff_check_${mode}_$corner.log"
        require {[regexp {inputs: slack within (\S+) ps} $text -> input_gap]} "no input comparison for mdet_${mode}_$corner.sdc"
        require {[regexp {slack at most (\S+) ps under the flow's constraints \(([^;]*);} $text -> output_gap worst]} \
            "no output comparison for mdet_${mode}_$corner.sdc"
        lappend checks [list $mode $corner $input_gap $output_gap $worst]
    }
}

# Show that the check fails on broken copies
# Each copy breaks the slow functional SDC in one way, and the check must fail on that break.
set channel [open $handoff/mdet_func_slow.sdc]
set good [read -nonewline $channel]
close $channel
set channel [open [dict get $mode_sdcs func]]
require {[regexp -line {^source\s+\S+$} [read $channel] source_line]} "no source line in [dict get $mode_sdcs func] to keep"
close $channel
set twins [dict create \
    source [list [regsub -line {^(# Count port budgets)} $good "$source_line\n\\1"] "refused lookups: source"] \
    environment [list [regsub -line {^set core_period ([0-9.]+)$} $good {set core_period $::env(CORE_PERIOD)}] "refused lookups: environment CORE_PERIOD"] \
    command [list [regsub -line {^set_load } $good "set_loads "] {invalid command name "set_loads"}]]
dict for {break_name twin} $twins {
    lassign $twin text expected
    require {$text ne $good} "the $break_name copy breaks nothing"
    set twin_sdc $layout/12_handoff_broken_$break_name.sdc
    set channel [open $twin_sdc w]
    puts $channel $text
    close $channel
    lassign [check_sdc $twin_sdc slow func check_broken_$break_name] failed log_text
    require {$failed} "the check passed the copy with the $break_name break"
    require {[string first $expected $log_text] >= 0} "the check failed the copy with the $break_name break, but not on it"
    puts "flow: the check failed the copy with the $break_name break, as it should"
}

# Copy the pin order and the scripts
file copy $::env(FLOW_PINS) $handoff/mdet.pins
foreach script $extras {
    file mkdir [file dirname $handoff/$script]
    file copy $script $handoff/$script
}
puts "flow: copied $::env(FLOW_PINS)[expr {[llength $extras] ? " and $extras" : ""}]"

# Write the timing summary
set period [lindex [dict get $arrivals func slow clk] 0]
set revision [format "%.0f MHz" [expr {1e6 / $period}]]
set channel [open $handoff/mdet_timing.txt w]
puts $channel "# mdet timing at the hand-off, $revision, written by flow/12_handoff.tcl from $layout/$handoff_stage.odb"
puts $channel "# Estimates: the SRAMs have typical views only, which every corner takes, derated by 10% each way."
puts $channel "# Port budgets count from the register arrival below, early and late, at each mode and corner (ps)."
puts $channel [join {mode corner clock period_ps register_mean_ps early_ps late_ps reference_register} "\t"]
dict for {mode corners} $arrivals {
    dict for {corner clocks} $corners {
        dict for {clock figures} $clocks {
            if {$clock eq "worst"} continue
            lassign $figures clock_period register mean early late
            puts $channel [join [list $mode $corner $clock [format %.1f $clock_period] [format %.3f $mean] [format %.3f $early] [format %.3f $late] $register] "\t"]
        }
    }
}
puts $channel "# Worst slack under the flow's constraints, the layout's own extraction (ps)"
puts $channel [join {mode corner setup_ps hold_ps} "\t"]
dict for {mode corners} $arrivals {
    dict for {corner clocks} $corners {
        lassign [dict get $clocks worst] setup hold
        puts $channel [join [list $mode $corner [format %.1f $setup] [format %.1f $hold]] "\t"]
    }
}
puts $channel "# Stand-alone check of each SDC: port slack against the flow's constraints, which count from the reference pin (ps)"
puts $channel [join {mode corner input_gap_ps output_gap_ps output_worst} "\t"]
foreach check $checks { puts $channel [join $check "\t"] }
close $channel

# Trace the scan chains of the netlist into the chain list
set traced [exec python3 $flow_dir/scan_chains.py $handoff/mdet.v --flops $handoff/mdet_scan_chains.tsv 2>@1]
puts [lindex [split $traced "\n"] end]
require {[regexp {scan: PASS} $traced]} "the scan chains of $handoff/mdet.v do not trace"

# Check that every view is there
set views {mdet.gds mdet.lef mdet.v mdet_pg.v mdet_scan_chains.tsv}
foreach corner $handoff_corners { lappend views mdet_$corner.lib mdet_$corner.spef }
foreach mode $handoff_modes {
    foreach corner $handoff_corners { lappend views mdet_${mode}_$corner.sdc }
}
lappend views mdet_timing.txt mdet.pins {*}$extras
set missing {}
foreach view $views {
    if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} { lappend missing $view }
}
require {![llength $missing]} "missing or empty views: $missing"
foreach view [concat mdet.lef [lmap corner $handoff_corners { string cat mdet_$corner.lib }]] {
    set channel [open $handoff/$view]
    set text [read $channel]
    close $channel
    require {[regexp {MACRO mdet\s|cell \("mdet"\)} $text]} "$view does not describe mdet"
}

# Write the manifest
# A checkout with changes or files that git does not track is marked dirty, since the views may rest on them.
set commit [exec git -C $root rev-parse HEAD]
set state [expr {[exec git -C $root status --porcelain] eq "" ? "clean" : "dirty"}]
set channel [open $handoff/manifest.txt w]
puts $channel "# mdet hand-off, written by flow/12_handoff.tcl"
puts $channel "# revision $revision, clk period [format %.1f $period] ps, layout $layout/$handoff_stage.odb"
puts $channel "# run $run, commit $commit ($state), written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
puts $channel "# Estimates rest on the SRAMs' typical views, which every corner takes."
puts $channel [join {file bytes sha256 run commit tree basis} "\t"]
foreach view $views {
    set basis exact
    if {[regexp {^mdet_(slow|fast|typ)\.lib$|^mdet_timing\.txt$} $view]} { set basis "estimate, SRAM typical" }
    set sha [lindex [exec sha256sum $handoff/$view] 0]
    puts $channel [join [list $view [file size $handoff/$view] $sha $run $commit $state $basis] "\t"]
}
close $channel
puts "flow: wrote $handoff/manifest.txt, [llength $views] views, run $run, commit $commit ($state)"
puts "flow: hand-off took [expr {[clock seconds] - $started}] s"

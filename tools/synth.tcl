# mdet synthesis

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP mdet]
set out [setting SYNTH_OUT build/flow/synth]
set sdc [setting SYNTH_SDC flow/constraints/mdet_func.sdc]
set rtl [setting SYNTH_RTL]
set headers [setting SYNTH_HEADERS]
set cell_libs [setting SYNTH_LIBS]
set macro_libs [setting SYNTH_MACRO_LIBS]
set barred [setting SYNTH_DONT_USE]
set effort [setting SYNTH_EFFORT medium]
set period_margin [setting SYNTH_PERIOD_MARGIN 0]
set clock_gate [setting SYNTH_CLOCK_GATE]
file mkdir $out $out/reports

# Read the libraries, cells first for the time unit
puts "synth: reading [llength $cell_libs] cell and [llength $macro_libs] macro libraries"
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs
set_dont_use $barred
set_thread_count [setting SYNTH_THREADS 4]

# Snapshot the sources, so that the equivalence check reads what synthesis read
file delete -force $out/rtl
file mkdir $out/rtl
set sources {}
foreach file [concat $rtl $headers] {
    file copy -force $file $out/rtl/[file tail $file]
}
foreach file $rtl { lappend sources $out/rtl/[file tail $file] }

# Read the design
puts "synth: reading [llength $sources] source files, top $top"
read_rtl -top $top -language 1800-2017 -include $out/rtl {*}$sources

# Group the cells by module for the unit counts
set_keep_hierarchy -all -across

# Keep the listed units in place with their ports, so that equivalence can be proved unit by unit
# Each border costs cells: with all eight kept the netlist grew by 15%.
set units_in_place [setting SYNTH_UNITS_IN_PLACE]
if {[llength $units_in_place]} {
    set_keep_hierarchy -in_place {*}$units_in_place
    puts "synth: [llength $units_in_place] units kept in place"
}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Tighten the core clock for synthesis alone
# Placement loses time on wires and scan loads that the estimate misses, so the adders are built
# for a shorter period; port budgets and uncertainty stay as the constraints give them.
if {$period_margin > 0} {
    set period [get_property [get_clocks clk] period]
    set tight [expr {$period - $period_margin}]
    create_clock -name clk -period $tight [get_ports clk]
    puts [format "synth: core clock tightened from %.1f to %.1f ps for synthesis" $period $tight]
}

# Gate the clocks of registers that share an enable
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate
    puts "synth: clock gating with $clock_gate"
    set ungated [setting SYNTH_UNGATED]
    if {[llength $ungated]} {
        set_clock_gating -except $ungated
        puts "synth: no clock gates for $ungated"
    }
}

# Keep the synchronizers as written, so that no raw reset or foreign signal passes them
set synchronizers [get_cells -hierarchical -quiet -filter "ref_name == mdet_reset_sync || ref_name =~ mdet_sync*"]
puts "synth: [llength $synchronizers] synchronizers kept as written"
if {[llength $synchronizers]} { set_dont_touch $synchronizers }

# Keep the instantiated clock gates, even where held open, and the cells of the reset bypass
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }
set bypass [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_L && ref_name !~ ICG*"]
puts "synth: [llength $bypass] other instantiated cells kept"
if {[llength $bypass]} { set_dont_touch $bypass }

# Build the netlist
puts "synth: synthesizing at effort $effort"
synthesize -effort $effort -stages $out/stages
report_results
report_results > $out/reports/results.txt
report_checks -path_count 40 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_self_check > $out/reports/self_check.txt

# Write the netlist and its register record
write_netlist -flat -paths -noattr $out/$top.v
if {$top eq "mdet"} { write_netlist -noattr $out/${top}_units.v }
write_register_record -flat $out/registers.tsv
if {$clock_gate ne ""} {
    file delete -force $out/hints
    write_hints $out/hints
    puts "synth: wrote the hints for the equivalence check to $out/hints"
}
puts "synth: wrote $out/$top.v"

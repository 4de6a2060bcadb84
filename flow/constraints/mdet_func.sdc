# mdet functional mode

set_units -time ps -capacitance fF

# Create the clocks
# The 1,160 MHz revision gives the core period in CORE_PERIOD (ps).
set core_period 892.8
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set ring_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins
# Hold scan and test mode off: the shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the reset path: test mode bypasses them.
set_case_analysis 0 [get_ports test_mode]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Give the SRAMs 10% each way: their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Group the ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set tone_inputs [get_ports {tone_valid tone_data[*] tone_train tone_first tone_last dec_ready}]
set tone_outputs [get_ports {tone_ready dec_valid dec_data[*] dec_last}]
set ring_inputs [get_ports {ring_in[*] ring_in_frame ring_node_id[*]}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Budget the tone and decision ports
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $tone_inputs
set_input_delay {*}$core_outside -min 0 $tone_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $tone_outputs
set_output_delay {*}$core_outside -min 0 $tone_outputs

# Budget the ring ports
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Budget the scan ports
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Bound the asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer, and the test bypass that case analysis cuts. Its
# arrival counts from its own clock's edge, so that the first stage has a setup check, and a maximum delay of two periods
# keeps the wire short while the timing stays asynchronous.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage takes the pin at any time, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n gets the ring ports' inside budget.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 5500 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring synchronizer's first stage takes the pin at any time, so the pin has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the clock domain crossings
# The configuration handshake's request, acknowledge and held word: bound each path to one core period, the receiver's shortest cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The counter handshake's request, acknowledge and held snapshot: bound each path to one core period, the sender's shortest cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The handshakes hold the data until the synchronized request arrives, so crossings have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the crossings into the ring domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# mdet scan shift mode

set_units -time ps -capacitance fF

# Create the clocks
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins
# Hold scan enable on so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Replace the synchronized resets by the pins, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]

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
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $tone_inputs
set_input_delay {*}$core_outside -min 0 $tone_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $tone_outputs
set_output_delay {*}$core_outside -min 0 $tone_outputs

# Budget the ring ports
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Budget the scan ports
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $shift_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Bound the asynchronous resets
# In test mode rst_n resets every register directly: bound it to the 60% of the shift period that the outside leaves.
set_max_delay [expr {0.60 * $shift_period}] -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n for whole shift cycles, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n gets the ring ports' inside budget.
set_max_delay 5500 -ignore_clock_latency -from [get_ports ring_rst_n]
# The tester holds ring_rst_n for whole shift cycles, so the pin has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the clock domain crossings
# The chains never cross clocks; the handshake paths that remain get one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds into the ring domain.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous even in shift, so crossings have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the crossings into the ring domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

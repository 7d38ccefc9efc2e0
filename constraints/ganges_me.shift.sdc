source constraints/budgets.tcl

# CLOCKS
# The tester drives one 25 MHz shift clock into both clock ports, so the
# two clocks are in phase and timed together in this mode.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# TEST MODE
# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode: resets straight from the pins, clock gates open
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Functional ports keep their functional budgets against the shift clock
source constraints/ganges_me.ports.tcl

# Scan chains 0 to 18 on the core clock and 19 on the ring clock. The scan
# pins get 10 ns each way, a quarter of the shift period, for the tester and
# the board.
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_input_delay [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_output_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $scan_input_delay [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max $scan_output_delay [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# RESETS
# Under test mode both reset pins reach every flop of their domain directly.
# They are asynchronous to the shift clock. Each pin is given an arrival at
# its own clock edge and kept to one core period, as in functional mode.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Asynchronous reset pins bounded, as in functional mode
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check. The synchronizers are bypassed here, but the test program
# holds both pins high through every shift and capture and moves them only
# while the clocks are stopped, so no release meets a clock edge.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay [expr {1.0 - $derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $derate}]
set_timing_derate -early -net_delay [expr {1.0 - $derate}]
set_timing_derate -late -net_delay [expr {1.0 + $derate}]

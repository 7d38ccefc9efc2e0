# CLOCKS
set core_period 6.25
set ring_period 25.0
set shift_period 40.0
set setup_uncertainty 0.19
set hold_uncertainty 0.05
set derate 0.05

# BOUNDARY CONDITIONS
set port_driver sg13g2_buf_4
set port_load 0.020

# TOP PORTS ON CLK
set top_input_delay(cur) 2.5
set top_output_delay(cur) 2.5
set top_input_delay(ffrow) 2.5
set top_output_delay(ffrow) 2.5
set top_input_delay(fill) 3.4
set top_output_delay(fill) 3.1
set top_input_delay(req) 3.4
set top_output_delay(req) 3.1
set top_input_delay(res) 2.5
set top_output_delay(res) 2.5
set top_input_delay(thru) 2.8
set top_output_delay(thru) 2.8

# TOP PORTS ON RING_CLK
set ring_input_delay 10.0
set ring_output_delay 10.0

# Scan pins are only timed against the shift clock. A quarter of the
# 40 ns period is left on each side for the tester and the board.
set scan_input_delay 10.0
set scan_output_delay 10.0

# Scan and test-mode inputs in functional timing, so that the flow repairs
# shift paths at the core clock
set test_input_delay 2.5
set test_output_delay 2.5

# PARTITION PORTS
# Derived in doc/budgets.rst from the stripe's registers, up to 2 mm of
# repeated wire and the clock skew between the two levels
set partition_input_delay 2.0
set partition_output_delay 2.0

# Scan pins of a partition: the top's 10 ns plus 2 ns for the wire from
# the south edge through the top
set partition_scan_input_delay 12.0
set partition_scan_output_delay 12.0

# ASYNCHRONOUS BOUNDS
set reset_bound $core_period
set crossing_bound $core_period

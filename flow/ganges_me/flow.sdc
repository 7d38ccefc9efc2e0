# SCAN INPUTS
# The flow reads the functional SDC with scan_en and scan_mode free, which
# times both as core clock data. They change only while the clock is stopped
# or at the 40 ns shift clock, so the flow's own runs give their paths six
# core periods (37.5 ns) for setup and keep hold at the launch edge.
# Sign-off holds them by case analysis in func and times shift by its own SDC.
set_multicycle_path -setup 6 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold 5 -from [get_ports {scan_en scan_mode}]

# The SDC bounds every path from the core clock into the ring clock by one
# core period, and that bound outranks a multicycle. Paths from the two
# inputs into the ring domain get the same six periods here.
set_max_delay 37.5 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]

# SLEW
# The Liberty allows 2.5 ns of slew, and long stripe wires behind small
# drivers came that close. Sign-off's extraction reads such wires 11%
# heavier and their paths up to 0.7 ns slower, so the flow holds signal
# slews to 0.6 ns and keeps the wires buffered.
set_max_transition 0.6 [current_design]

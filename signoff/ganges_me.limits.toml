# Top level: the search partitions, the broadcast, dual-prime and mode decision
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # twice the planned 22,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the partitions take the other half

[routing]
top_layer = "TopMetal1"            # signals stay below TopMetal2
top_supply_layer = "TopMetal2"     # the top adds TopMetal2 for power

# Core clock 160 MHz and ring clock 40 MHz, asynchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# West: current macroblock and first-field row count
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ffrow_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# North: window fetch requests and window fill from the memory controller
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.1]

# East: per-macroblock results
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Pass-through of the first-field reconstruction bus
[[timing.port]]
name = "thru_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# South: register ring on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_mb_cycles"         # FIGURE mb_cycles from the sustained workload
max = 1280

# Outline at RTL freeze: 3739.20 x 1869.60 um, 2:1, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6991000

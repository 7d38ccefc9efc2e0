design = "build/eco2/tree/designs/ganges_me_eco2.json"

# The frozen check and the faults compare with the ECO's start, the
# signed-off top read against the ECO partition's abstract. A run on
# another start gives -D start=FILE.
[vars]
start = "build/eco/ganges_me/6_final.def"

# The patched top RTL's netlist, which equivalence proves the ECO equal to
[files]
synth = "build/eco2/ganges_me/1_synth.v"
def = "build/eco2/ganges_me/6_final.def"
gds = "build/eco2/ganges_me/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ganges_me.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ganges_me.shift.sdc"]

# PORT BUDGETS
# The specification's budgets hold in functional mode. Shift keeps them for
# the functional ports, and the scan pins get 10 ns against the shift clock.
[[timing.port]]
name = "cur_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ffrow_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "thru_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "me_search"
lef = "build/eco/me_search/views/me_search.lef"
gds = "build/eco/me_search/6_final.gds"
report = "build/signoff/me_search-eco/report.json"
lib = { slow = "build/eco/me_search/views/me_search_slow.lib", typical = "build/eco/me_search/views/me_search_typ.lib", fast = "build/eco/me_search/views/me_search_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SUPPLY
# A chip grid meets ours at the west and east ends of the TopMetal2 straps,
# at the centre lines that the top's floorplan report gives.
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 53.48], ["TopMetal2", 3738.20, 53.48],
  ["TopMetal2", 1.00, 113.48], ["TopMetal2", 3738.20, 113.48],
  ["TopMetal2", 1.00, 173.48], ["TopMetal2", 3738.20, 173.48],
  ["TopMetal2", 1.00, 233.48], ["TopMetal2", 3738.20, 233.48],
  ["TopMetal2", 1.00, 293.48], ["TopMetal2", 3738.20, 293.48],
  ["TopMetal2", 1.00, 353.48], ["TopMetal2", 3738.20, 353.48],
  ["TopMetal2", 1.00, 413.48], ["TopMetal2", 3738.20, 413.48],
  ["TopMetal2", 1.00, 473.48], ["TopMetal2", 3738.20, 473.48],
  ["TopMetal2", 1.00, 533.48], ["TopMetal2", 3738.20, 533.48],
  ["TopMetal2", 1.00, 593.48], ["TopMetal2", 3738.20, 593.48],
  ["TopMetal2", 1.00, 653.48], ["TopMetal2", 3738.20, 653.48],
  ["TopMetal2", 1.00, 713.48], ["TopMetal2", 3738.20, 713.48],
  ["TopMetal2", 1.00, 773.48], ["TopMetal2", 3738.20, 773.48],
  ["TopMetal2", 1.00, 833.48], ["TopMetal2", 3738.20, 833.48],
  ["TopMetal2", 1.00, 893.48], ["TopMetal2", 3738.20, 893.48],
  ["TopMetal2", 1.00, 953.48], ["TopMetal2", 3738.20, 953.48],
  ["TopMetal2", 1.00, 1013.48], ["TopMetal2", 3738.20, 1013.48],
  ["TopMetal2", 1.00, 1073.48], ["TopMetal2", 3738.20, 1073.48],
  ["TopMetal2", 1.00, 1133.48], ["TopMetal2", 3738.20, 1133.48],
  ["TopMetal2", 1.00, 1193.48], ["TopMetal2", 3738.20, 1193.48],
  ["TopMetal2", 1.00, 1253.48], ["TopMetal2", 3738.20, 1253.48],
  ["TopMetal2", 1.00, 1313.48], ["TopMetal2", 3738.20, 1313.48],
  ["TopMetal2", 1.00, 1373.48], ["TopMetal2", 3738.20, 1373.48],
  ["TopMetal2", 1.00, 1433.48], ["TopMetal2", 3738.20, 1433.48],
  ["TopMetal2", 1.00, 1493.48], ["TopMetal2", 3738.20, 1493.48],
  ["TopMetal2", 1.00, 1553.48], ["TopMetal2", 3738.20, 1553.48],
  ["TopMetal2", 1.00, 1613.48], ["TopMetal2", 3738.20, 1613.48],
  ["TopMetal2", 1.00, 1673.48], ["TopMetal2", 3738.20, 1673.48],
  ["TopMetal2", 1.00, 1733.48], ["TopMetal2", 3738.20, 1733.48],
  ["TopMetal2", 1.00, 1793.48], ["TopMetal2", 3738.20, 1793.48]
]
sources.VSS = [
  ["TopMetal2", 1.00, 23.48], ["TopMetal2", 3738.20, 23.48],
  ["TopMetal2", 1.00, 83.48], ["TopMetal2", 3738.20, 83.48],
  ["TopMetal2", 1.00, 143.48], ["TopMetal2", 3738.20, 143.48],
  ["TopMetal2", 1.00, 203.48], ["TopMetal2", 3738.20, 203.48],
  ["TopMetal2", 1.00, 263.48], ["TopMetal2", 3738.20, 263.48],
  ["TopMetal2", 1.00, 323.48], ["TopMetal2", 3738.20, 323.48],
  ["TopMetal2", 1.00, 383.48], ["TopMetal2", 3738.20, 383.48],
  ["TopMetal2", 1.00, 443.48], ["TopMetal2", 3738.20, 443.48],
  ["TopMetal2", 1.00, 503.48], ["TopMetal2", 3738.20, 503.48],
  ["TopMetal2", 1.00, 563.48], ["TopMetal2", 3738.20, 563.48],
  ["TopMetal2", 1.00, 623.48], ["TopMetal2", 3738.20, 623.48],
  ["TopMetal2", 1.00, 683.48], ["TopMetal2", 3738.20, 683.48],
  ["TopMetal2", 1.00, 743.48], ["TopMetal2", 3738.20, 743.48],
  ["TopMetal2", 1.00, 803.48], ["TopMetal2", 3738.20, 803.48],
  ["TopMetal2", 1.00, 863.48], ["TopMetal2", 3738.20, 863.48],
  ["TopMetal2", 1.00, 923.48], ["TopMetal2", 3738.20, 923.48],
  ["TopMetal2", 1.00, 983.48], ["TopMetal2", 3738.20, 983.48],
  ["TopMetal2", 1.00, 1043.48], ["TopMetal2", 3738.20, 1043.48],
  ["TopMetal2", 1.00, 1103.48], ["TopMetal2", 3738.20, 1103.48],
  ["TopMetal2", 1.00, 1163.48], ["TopMetal2", 3738.20, 1163.48],
  ["TopMetal2", 1.00, 1223.48], ["TopMetal2", 3738.20, 1223.48],
  ["TopMetal2", 1.00, 1283.48], ["TopMetal2", 3738.20, 1283.48],
  ["TopMetal2", 1.00, 1343.48], ["TopMetal2", 3738.20, 1343.48],
  ["TopMetal2", 1.00, 1403.48], ["TopMetal2", 3738.20, 1403.48],
  ["TopMetal2", 1.00, 1463.48], ["TopMetal2", 3738.20, 1463.48],
  ["TopMetal2", 1.00, 1523.48], ["TopMetal2", 3738.20, 1523.48],
  ["TopMetal2", 1.00, 1583.48], ["TopMetal2", 3738.20, 1583.48],
  ["TopMetal2", 1.00, 1643.48], ["TopMetal2", 3738.20, 1643.48],
  ["TopMetal2", 1.00, 1703.48], ["TopMetal2", 3738.20, 1703.48],
  ["TopMetal2", 1.00, 1763.48], ["TopMetal2", 3738.20, 1763.48],
  ["TopMetal2", 1.00, 1823.48], ["TopMetal2", 3738.20, 1823.48]
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted at once, released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins reset every flop directly while the tester holds them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_request"]
reason = "four-phase request of the configuration handshake, into two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.wants_configuration", "u_config.holds_configuration"]
reason = "acknowledge, configuration request and status of the core, into two flops each on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_data"]
reason = "held configuration word, loaded into the core only once the synchronized request is seen and unchanged until the acknowledge returns"

# FAULTS
# Planted in the ECO's final layout by tests/faults/eco_fault.py
[[fault]]
name = "added_cell"
build = "python3 tests/faults/eco_fault.py add-cell $start build/eco2/ganges_me/6_final.def"
fails = "frozen"
needs = ["build/eco2/ganges_me/6_final.def"]

[[fault]]
name = "unpatched_top_netlist"
build = "python3 tests/faults/eco_fault.py unpatched $start build/eco2/ganges_me/6_final.def"
fails = "equiv"
needs = ["build/eco/ganges_me/6_final.def", "build/eco2/ganges_me/6_final.def"]

# The stage's own comparison of the held layers
[[fault]]
name = "held_wire_moved"
build = "python3 tests/faults/eco_fault.py held-wire $start build/eco2/ganges_me/6_final.def"
command = "make eco2-compare ECO2_START=$start"
says = "nets differ on the held layers"
needs = ["build/eco/ganges_me/6_final.def", "build/eco2/ganges_me/6_final.def"]

# The route stage's sorting of the router's markers, which must count a
# short between branches of two bias nets
[[fault]]
name = "marker_between_bias_nets"
build = "python3 tests/faults/marker_fault.py build/eco2/ganges_me/4_route.owners build/eco2/ganges_me/reports/4_route.drc"
command = "make eco2-markers"
says = "the router left markers on the changed nets"
needs = ["build/eco2/ganges_me/4_route.owners", "build/eco2/ganges_me/reports/4_route.drc"]

# FROZEN
# Cells, fill, pins, outline and the clock tree stay as they are, and so
# does every wire and cut from Via3 up. Only the connections of the spares
# and the wire on Metal1 to Metal3 change.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# POWER
# Release 1.1 holds the workload's power at least 12% under v1.0's
# 383.65 mW, at the typical corner as v1.0 was measured
[[goal]]
figure = "power_mw"
max = 337.6

design = "design.json"

[files]
synth = "build/ganges_me/1_synth.v"
def = "build/ganges_me/6_final.def"
gds = "build/ganges_me/6_final.gds"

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
lef = "build/me_search/views/me_search.lef"
gds = "build/me_search/6_final.gds"
lib = { slow = "build/me_search/views/me_search_slow.lib", typical = "build/me_search/views/me_search_typ.lib", fast = "build/me_search/views/me_search_fast.lib" }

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
# Each of the top's own checks is seen to fail on a fault planted from
# tests/faults/. The final stage's gate runs again on the routed database.
[[fault]]
name = "moved_result_pin"
build = "python3 tests/faults/def_fault.py build/ganges_me/3_place.def move-pin res_valid N"
command = "python3 scripts/check_floorplan.py build/me_search/3_place.def build/ganges_me/3_place.def"
says = "res_valid on N (wanted E)"
needs = ["build/me_search/3_place.def", "build/ganges_me/3_place.def"]

[[fault]]
name = "result_pin_off_plan"
build = "python3 tests/faults/def_fault.py build/ganges_me/3_place.def move-pin res_valid E"
command = "python3 scripts/check_floorplan.py build/me_search/3_place.def build/ganges_me/3_place.def"
says = "res_valid at (3738.840, 934.700) 0.720 x 0.200, planned (3738.480, 1564.820) 0.720 x 0.200"
needs = ["build/me_search/3_place.def", "build/ganges_me/3_place.def"]

[[fault]]
name = "fourth_pass_through_stage"
build = "python3 tests/faults/def_fault.py build/ganges_me/3_place.def add-stage 0"
command = "python3 scripts/check_floorplan.py build/me_search/3_place.def build/ganges_me/3_place.def"
says = "143 of 144 bits through exactly 3 flops"
needs = ["build/me_search/3_place.def", "build/ganges_me/3_place.def"]

[[fault]]
name = "cut_top_chain"
build = "make -f tests/faults/faults.mk break-chain-ganges_me CHAIN=17 FLOP=100"
command = "make scanflush-ganges_me"
says = "SCANFLUSH chain 17 pattern never seen"
needs = ["build/ganges_me/6_final.odb", "build/me_search/6_final.odb"]

[[fault]]
name = "unreset_request_valid"
patch = "tests/faults/unreset_request.patch"
command = "make fourstate"
says = "req_valid is x"

[[fault]]
name = "singles_bound"
patch = "tests/faults/singles_bound.patch"
command = "tests/faults/throughput.sh singles workload"
says = "ERROR throughput: 1220 cycles per macroblock, limit 1219"
release = true

[[fault]]
name = "workload_bound"
patch = "tests/faults/workload_bound.patch"
command = "tests/faults/throughput.sh singles workload"
says = "ERROR throughput: 1192 cycles per macroblock, limit 1191"
release = true

[[fault]]
name = "flat_short_period"
patch = "tests/faults/short_period.patch"
command = "make flat-timing FLAT_THREADS=2"
says = "FLAT TIMING FAIL: negative slack in func slow"
needs = ["build/ganges_me/6_final.v", "build/ganges_me/6_final.slow.spef", "build/ganges_me/6_final.fast.spef",
         "build/me_search/6_final.v", "build/me_search/6_final.slow.spef", "build/me_search/6_final.fast.spef"]
release = true

[[fault]]
name = "top_gate_short_period"
patch = "tests/faults/short_period.patch"
command = "make -f tests/faults/faults.mk gate-ganges_me STAGE_THREADS=2"
says = "final gate: negative slack"
needs = ["build/ganges_me/5_route.odb", "build/me_search/views/me_search.lef", "build/me_search/views/me_search_slow.lib", "build/me_search/views/me_search_fast.lib"]
release = true

# POWER
# Release 1.1 holds the workload's power at least 12% under v1.0's
# 383.65 mW, at the typical corner as v1.0 was measured
[[goal]]
figure = "power_mw"
max = 337.6

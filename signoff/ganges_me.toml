include = "signoff/ganges_me.limits.toml"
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

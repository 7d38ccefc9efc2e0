source flow/common.tcl

# The netlist of the routed database with the registers that the repair
# adds, for the cone work
read_db $build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/me_search_eco/edit.tcl
source flow/ganges_me/repair_registers.tcl
add_repair_registers
write_verilog $::env(REPAIR)/2_start.v

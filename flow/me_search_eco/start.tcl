source flow/common.tcl

# The netlist and layout of the database that the ECO starts from, for the
# cone work and the comparison at the end
read_db $::env(ECO_START)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/2_start.v
write_def $build/2_start.def

source flow/common.tcl
source flow/me_search/backend.tcl
source flow/spares.tcl

read_timing {slow fast}
set ::clock_tree_built 1
read_stage 5_route

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -report_file_name $build/reports/6_final.check.txt

# CHECKS
set violations [router_violations $build/reports/6_final.drc.rpt]
set antennas [check_antennas -report_file $build/reports/6_final.antenna.txt]
set report [open $build/reports/6_final.checks.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "FINAL router violations $violations antennas $antennas"

# SAVE
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# PARASITICS AND REPORTS
extract_corners 6_final
report_stage 6_final
report_corners 6_final
report_spares 6_final $build/reports/4_cts.spares.txt

# GATE
source flow/gate.tcl
final_gate $violations

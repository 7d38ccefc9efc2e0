source flow/ganges_me/settings.tcl
source flow/ganges_me/scan.tcl

# DATABASE AND CONSTRAINTS

read_top_liberty slow
read_db $build/2_floorplan.odb
read_sdc $sdc
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# FIRST PLACEMENT

# Rows stand only in the stripe, so the placer keeps the top's cells out of
# the partitions and their channels.
set density 0.62
global_placement -density $density

# SCAN CHAINS

set core_chains {16 17 18}
set ring_chain 19
stitch_scan_chains $core_chains $ring_chain

# TIMING-DRIVEN PLACEMENT

global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement

# REPAIR

repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement
improve_placement
check_placement
set elapsed [expr {[clock seconds] - $started}]

# OUTPUT

write_db $build/3_place.odb
write_def $build/3_place.def

# REPORTS

estimate_parasitics -placement
set report $build/reports/3_place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.timing.txt
report_checks -path_delay min -group_path_count 5 >> $report.timing.txt
report_wns > $report.summary.txt
report_tns >> $report.summary.txt
report_design_area >> $report.summary.txt
report_cell_usage >> $report.summary.txt

# Utilization of the stripe: cell area over the area of its rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set summary [open $report.summary.txt a]
puts $summary [format "stripe rows %.0f um2, cells %.0f um2, utilization %.1f %%" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts $summary "placement and repair took $elapsed s"
close $summary

# Congestion from a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns >> $report.summary.txt
report_tns >> $report.summary.txt

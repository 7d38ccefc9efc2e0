source flow/common.tcl
source flow/ganges_me/stage.tcl
source flow/spares.tcl

set ::clock_tree_built 1
read_timing {slow fast}
read_top_stage 5_repair
set_propagated_clock [all_clocks]

# FILL
# Plain fill cells only, because decap cells break Metal1 spacing here
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# NET NAMES
# Scan stitching moves a port onto a net of its own, and the tie net that
# held the port low in the RTL keeps the port's name. In a netlist that
# name would drive the port, so the tie net takes another.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[$bterm getName]_tie"
        puts "FINAL net [$bterm getName] renamed [$bterm getName]_tie, apart from its port"
    }
}

# CHECKS
drt::check_drc -output_file $build/reports/6_final.drc
set antennas [check_antennas -report_file $build/reports/6_final.antenna.txt]

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/6_final.v

# PARASITICS
extract_corners 6_final

# REPORTS
report_stage 6_final
report_spares 6_final $build/reports/4_cts.spares.txt
report_corners 6_final
report_clocks 6_final
set file [open $build/reports/6_final.checks.txt w]
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/6_final.drc]]]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $file $electrical
close $file

# GATE
source flow/gate.tcl
final_gate $violations

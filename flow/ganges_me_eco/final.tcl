set build $::env(BUILD)
set platform $::env(PLATFORM)
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $build/5_splice.def
set block [ord::get_db_block]

# CHECKS
# The whole top is checked, held wire included, since the branches end on
# it and the new wire runs beside it.
drt::check_drc -output_file $build/reports/6_final.drc
set violations [regexp -all -line {^violation type} [exec cat $build/reports/6_final.drc]]
set antennas [check_antennas -report_file $build/reports/6_final.antenna.txt]
set wiring [check_wiring -verbose]

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set file [open $build/reports/6_final.checks.txt w]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $wiring"
puts $file "unrouted_nets [llength $unrouted]"
close $file
puts "FINAL [exec cat $build/reports/6_final.checks.txt]"

write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
write_db $build/6_final.odb

if {$violations || $antennas || $wiring || [llength $unrouted]} {
    error "final checks: $violations router violations, $antennas antenna violations, $wiring wiring faults,\
        [llength $unrouted] unrouted nets [lrange $unrouted 0 4]"
}

source flow/common.tcl
source flow/ganges_me/stage.tcl
source flow/spares.tcl

set ::clock_tree_built 1
read_timing {slow fast}
read_top_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $kept_cells

set block [ord::get_db_block]
set db [ord::get_db]
source flow/me_search_eco/edit.tcl
source flow/ganges_me/repair_registers.tcl

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# START
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set idle [unloaded_cells]

# PATCH
# The new registers, then the cells of the new cones, rewired pins and dead
# cells from the cone work. The patch may remove the new registers' ties.
global_route -start_incremental
set new_cells [add_repair_registers]
set new_names [lmap inst $new_cells {$inst getName}]
set new_cells {}
set removed_cells {}
source $::env(REPAIR)/3_patch.tcl
lappend new_names {*}[lmap inst $new_cells {$inst getName}]

# SWEEP
# Every cell that the patch leaves without a load goes, and each driver
# that this leaves without a load. Cells that had no load in the start stay.
set swept [sweep_unloaded $idle]
set new_cells {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend new_cells $inst
    }
}
foreach {name master} $swept {
    lappend removed_cells $name
}
set removed_cells [lsort -unique [lmap name $removed_cells {
    expr {[dict exists $start_cells $name] ? $name : [continue]}
}]]
puts [format "REPAIR %d cells added, %d cells of the start removed, %d swept" [llength $new_cells] \
    [llength $removed_cells] [expr {[llength $swept] / 2}]]

# PLACEMENT
# Each new cell starts at the mean of the pins on its nets and is legalized
# among the locked cells of the start.
seed_places $new_cells
locked {
    detailed_placement
}
global_connect
estimate_parasitics -placement
report_corners 5_repair_placed

# REPAIR OF THE NEW CELLS
# Repair may size and buffer what the patch added, and buffer the start's
# nets that reach it, never a cell of the start. The slew margin is that of
# the route stage.
set kept_touch [start_untouchable $new_cells]
set before [snapshot]
locked {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -sequence {size swap buffer} -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin 0.1 -skip_cell_moves -skip_placing_again
    detailed_placement
}
touch_changes $before

# No cell of the start may move, turn or change
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne $place
            || [[$inst getMaster] getName] ne [dict get $start_cells $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "REPAIR [llength $moved] cells of the start moved or changed, such as [lrange $moved 0 4]"
}
check_placement

# ROUTE
set cleared [clear_touched]
global_route -end_incremental
restore_touch $kept_touch
puts [format "REPAIR %d nets touched, %d wires cleared" $touched_count $cleared]

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc $build/reports/5_repair.drc -verbose 1

# ANTENNAS
# Antenna repair on the global routes would also act on the start's nets,
# whose detailed wires stay. Only a violation that the routed wires show
# gets a diode, and the nets with one are routed again.
set antennas [check_antennas -report_file $build/reports/5_repair.antenna.txt]
if {$antennas > 0} {
    global_route -start_incremental
    locked {
        repair_antennas sg13g2_antennanp -ratio_margin 30
    }
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_repair.drc -verbose 1
    set antennas [check_antennas -report_file $build/reports/5_repair.antenna.txt]
}
puts "REPAIR $antennas antenna violations on the routed wires"
set_thread_count $::env(THREADS)

# SAVE AND REPORTS
write_db $build/5_repair.odb
write_def $build/5_repair.def
extract_corners 5_repair
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set report [open $build/reports/5_repair.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "nets_touched $touched_count"
foreach line $added {
    puts $report "added $line"
}
foreach name $removed_cells {
    puts $report "removed $name [dict get $start_cells $name]"
}
close $report

# Sign-off's frozen check of the top takes the removed cells of the start
# from this file, each with its cell
set frozen [open $build/5_repair.frozen.toml w]
puts $frozen "# Written by flow/ganges_me/5_repair.tcl from the start and the repaired layout\n"
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach name $removed_cells {
    puts $frozen "  \"$name\",  # [dict get $start_cells $name]"
}
puts $frozen "\]"
puts $frozen "reason = \"the repair of the row-count gate takes each listed cell of the routed start out of the gate's cones, which the patch replaces\""
close $frozen
report_stage 5_repair
report_spares 5_repair $build/reports/4_cts.spares.txt
report_corners 5_repair

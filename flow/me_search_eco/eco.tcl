source flow/common.tcl
source flow/me_search/backend.tcl
source flow/spares.tcl

read_timing {slow fast}
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC)
read_wire_values
set_layers
set_partition_reserves

set block [ord::get_db_block]
set db [ord::get_db]
set fills {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source flow/me_search_eco/edit.tcl

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fills} continue
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set idle [unloaded_cells]

# PATCH
# Cells of the new cones, rewired pins and dead cells, from the cone work
global_route -start_incremental
set new_cells {}
set removed_cells {}
source $build/3_patch.tcl

# SWEEP
# Every cell that the patch leaves without a load goes before placement,
# and so does each driver that this leaves without a load. Cells that had
# no load in the start stay as they are.
set new_names [lmap inst $new_cells {$inst getName}]
set swept [sweep_unloaded $idle]
set new_cells {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend new_cells $inst
    }
}
set report [open $build/reports/6_final.sweep.txt w]
puts $report "cells_swept [expr {[llength $swept] / 2}]"
puts $report "cells_idle_in_start [dict size $idle]"
foreach {name master} $swept {
    if {[dict exists $start_cells $name]} {
        lappend removed_cells $name
        puts $report "swept $name $master start"
    } else {
        puts $report "swept $name $master new"
    }
}
close $report
puts [format "ECO SWEEP %d cells without a load removed, %d new cells left" [expr {[llength $swept] / 2}] \
    [llength $new_cells]]

# PLACEMENT
# The new cells are spread by the global placer among the locked cells of
# the start, which keeps the new cones together where the band has room;
# placed one by one beside their pins, they scattered up to 120 um and lost
# 2 to 3 ns more on the wires.
seed_places $new_cells
set density 0.9
locked {
    global_placement -incremental -density $density -keep_resize_below_overflow 0
    detailed_placement
}
global_connect

# REPAIR ON THE PLACEMENT
# Repair may size, buffer and rebuild what the ECO added, and buffer the
# nets of the start that carry its logic: every cell of the start, the
# clock tree too, is left untouched and in place. Rebuilding the new cones
# at high effort took the slow corner from -0.43 to +0.04 ns or better.
set kept_touch [start_untouchable $new_cells]
set_effort high
set repair_moves {size swap buffer remap}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
estimate_parasitics -placement
report_corners 6_0_placed

# The ECO may change a share of the frozen partition's synthesized cells.
# Rebuilding cones adds cells in steps that vary with the start, so each
# aim is tried in turn, from the most slack down, and the first that keeps
# within the share stays. An aim below 0 ends the repair early, and the
# repair on the routes makes up what it can within the same share.
set budget [expr {int([synthesized_cells $::env(ECO_START_SYNTH)] * $::env(ECO_LIMIT))}]
set aims {0.1 0.05 0.02 0.0 -0.02 -0.05 -0.1 -0.2}
set before [snapshot]
foreach aim $aims {
    begin_trial
    locked {
        repair_design
        repair_timing -setup -setup_margin $aim -sequence $repair_moves -skip_cell_moves -skip_placing_again
        repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again
        detailed_placement
    }
    set changes [eco_changes]
    puts [format "ECO REPAIR aim %.2f ns setup %.3f ns, %d cells changed of %d allowed" $aim \
        [expr {1e9 * [sta::worst_slack_scene $slow max]}] $changes $budget]
    if {$changes <= $budget || $aim == [lindex $aims end]} {
        end_trial -keep
        break
    }
    end_trial -undo
}
touch_changes $before
check_placement -report_file_name $build/reports/6_final.check.txt
set cleared [clear_touched]
global_route -end_incremental
puts [format "ECO PATCH %d cells added, %d removed, %d nets touched, %d wires cleared" \
    [llength $new_cells] [llength $removed_cells] $touched_count $cleared]

# Estimates on the global routes read the start's own paths up to half a
# nanosecond worse than its extracted wires do, so the next repair waits
# for the detailed routes.
estimate_parasitics -global_routing
report_corners 6_1_global

# ANTENNAS
locked { repair_antennas sg13g2_antennanp -ratio_margin 30 }
check_placement -report_file_name $build/reports/6_final.check.txt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_final.drc.rpt -droute_end_iter 64 -verbose 1
extract_corners 6_final
report_corners 6_2_detail

# REPAIR ON THE ROUTES
# Each round sizes and buffers on the extracted wires, toward a margin for
# sign-off's own extraction, and stays only if the changes keep within the
# share.
set setup_aim 0.05
for {set round 1} {$round <= 3} {incr round} {
    set setup [sta::worst_slack_scene $slow max]
    set hold [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}]
    if {$setup >= 1e-9 * $setup_aim && $hold >= 0} break
    begin_trial
    set before [snapshot]
    global_route -start_incremental
    locked {
        repair_timing -setup -setup_margin $setup_aim -sequence {size swap buffer} -skip_cell_moves -skip_placing_again
        repair_timing -hold -hold_margin 0.03 -skip_cell_moves -skip_placing_again
        detailed_placement
    }
    if {[eco_changes] > $budget} {
        end_trial -undo
        puts "ECO ROUTED REPAIR round $round taken back: [eco_changes] cells changed of $budget allowed"
        break
    }
    end_trial -keep
    touch_changes $before
    clear_touched
    global_route -end_incremental
    detailed_route -output_drc $build/reports/6_final.drc.rpt -droute_end_iter 64 -verbose 1
    extract_corners 6_final
    puts [format "ECO ROUTED REPAIR round %d setup %.3f ns hold %.3f ns, %d cells changed" $round \
        [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
        [expr {1e9 * min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}] [eco_changes]]
}
restore_touch $kept_touch

# FILL
filler_placement $fills
global_connect
check_placement -report_file_name $build/reports/6_final.check.txt

# CHECKS
# No cell may be left without a load but those of the start that had none
set violations [router_violations $build/reports/6_final.drc.rpt]
set antennas [check_antennas -report_file $build/reports/6_final.antenna.txt]
set unloaded [dict keys [dict remove [unloaded_cells] {*}[dict keys $idle]]]
set report [open $build/reports/6_final.checks.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "unloaded_cells [llength $unloaded]"
close $report
puts "ECO router violations $violations antennas $antennas unloaded cells [llength $unloaded]"
if {[llength $unloaded]} {
    error "ECO cells without a load: [lrange $unloaded 0 9]"
}

# SAVE
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fills $build/6_final.v

# PARASITICS AND REPORTS
extract_corners 6_final
report_stage 6_final
report_corners 6_final

# The sweep keeps cells that had no load in the start, so every spare of the
# start must stand as it was placed.
report_spares 6_final [file dirname $::env(ECO_START)]/reports/4_cts.spares.txt

# GATE
source flow/gate.tcl
final_gate $violations

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM)
file mkdir $build/reports

set_thread_count $::env(THREADS)

# CORNERS
# Liberty suffixes of the standard cells and of the SRAMs for each corner
set corner_cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_macros {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) {
        read_lef $::platform/lef/$macro.lef
    }
    foreach block $::env(BLOCKS) {
        read_lef build/$block/views/$block.lef
    }
}

proc read_timing {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [list $::platform/lib/sg13g2_stdcell_[dict get $::corner_cells $corner].lib]
        foreach macro $::env(MACROS) {
            lappend files $::platform/lib/${macro}_[dict get $::corner_macros $corner].lib
        }
        foreach block $::env(BLOCKS) {
            lappend files build/$block/views/${block}_$corner.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc read_stage {stage} {
    read_db $::build/$stage.odb
    read_sdc $::env(SDC)
    read_wire_values
    set_layers
}

proc read_wire_values {} {
    source $::platform/setRC.tcl
}

# Routing layers of both levels: signals from Metal2 to TopMetal1
proc set_layers {} {
    set_routing_layers -signal Metal2-TopMetal1
}

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, so that cell
# pins sit on tracks of Metal1 to Metal5.
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# SCAN CELLS
# Plain flip-flops and their scan twins of the same drive
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# AREAS
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc cell_area {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        if {[string match sg13g2_fill_* [$master getName]]} continue
        set total [expr {$total + [master_area $master]}]
    }
    return $total
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}
}

proc core_box {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]
}

# Core boxes kept free of cells: macros with their halos, clipped to the core
proc blocked_boxes {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [core_box] cx1 cy1 cx2 cy2
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list [expr {max($cx1, [$box xMin] / double($dbu))}] \
            [expr {max($cy1, [$box yMin] / double($dbu))}] \
            [expr {min($cx2, [$box xMax] / double($dbu))}] \
            [expr {min($cy2, [$box yMax] / double($dbu))}]]
    }
    return $boxes
}

# Union area of boxes on a grid of their own edges
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set total 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            set xm [expr {($xa + $xb) / 2}]
            set ym [expr {($ya + $yb) / 2}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$xm > $x1 && $xm < $x2 && $ym > $y1 && $ym < $y2} {
                    set total [expr {$total + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $total
}

# Placement utilization: standard cells over the core less macros and halos
proc placement_utilization {} {
    set free [expr {[box_area [core_box]] - [union_area [blocked_boxes]]}]
    expr {100.0 * [cell_area] / $free}
}

# REPORTS
proc report_stage {stage} {
    set file $::build/reports/$stage
    report_worst_slack -max -digits 3 > $file.timing.txt
    report_tns -digits 3 >> $file.timing.txt
    report_checks -path_delay max -group_path_count 10 -format end >> $file.timing.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file.timing.txt

    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set report [open $file.area.txt w]
    puts $report "cells $cells"
    puts $report [format "cell_area_um2 %.0f" [cell_area]]
    puts $report [format "core_area_um2 %.0f" [box_area [core_box]]]
    puts $report [format "blocked_area_um2 %.0f" [union_area [blocked_boxes]]]
    puts $report [format "placement_utilization_pct %.1f" [placement_utilization]]
    close $report
    report_design_area >> $file.area.txt
    puts "[string toupper $stage] [exec cat $file.area.txt]"
}

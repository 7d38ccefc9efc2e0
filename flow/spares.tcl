# SPARE CLUSTERS
# Cells of one cluster, by master
set spare_mix {
    sg13g2_nand4_1 2
    sg13g2_nor2_1 2
    sg13g2_nand2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xnor2_1 2
    sg13g2_inv_2 2
    sg13g2_mux2_1 2
    sg13g2_buf_8 1
    sg13g2_dfrbpq_1 2
}
set spare_flop sg13g2_dfrbpq_1
set spare_tie sg13g2_tielo
set spare_pitch 200.0
set spare_least_registers 8

# The kit's Liberty fanout limit of 8 binds tie and clock nets too
set spare_fanout 8

# Width of a cluster's rows before the next row starts
set spare_row_width 30.0

# Rows this close to a hardened block or SRAM are left to the port buffers,
# diodes and read flops that face it. The top's slew repair on the routes
# left 119 violations with clusters in those rows and 162 with clusters
# 25 um clear of the partitions, on the partitions' scan nets, and none
# without spares.
set spare_block_clearance 60.0

# REGISTERS BY REGION
# A register's unit is the first part of its name without its index
# (g_column[3] is g_column); registers of the level itself have none.
proc spare_unit {name} {
    set name [string map {\\ {}} $name]
    set dot [string first . $name]
    if {$dot < 0} {
        return ""
    }
    regsub {\[[0-9]+\]$} [string range $name 0 [expr {$dot - 1}]] "" unit
    return $unit
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock net at the port, through the clock gates, buffers and inverters
proc spare_clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return NULL
        }
    }
    return NULL
}

# A reset net that a tie cell drives, through buffers too, holds no reset.
# The top buffers its tie of the registers without a reset, so a look at
# the net's own driver alone took that tie for a live reset.
proc spare_live_reset {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc spare_most {counts} {
    set best ""
    set most 0
    dict for {key count} $counts {
        if {$count > $most} {
            set best $key
            set most $count
        }
    }
    return $best
}

# Registers as {region x y clock reset}, with clock and reset as net names
proc spare_registers {units own} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set masters [concat {*}$::scan_twins]
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters || [string match spare_* [$inst getName]]} continue
        set unit [spare_unit [$inst getName]]
        if {$unit eq ""} {
            if {$own eq ""} continue
            set region $own
        } elseif {$unit in $units} {
            set region $unit
        } else {
            continue
        }
        set clock [spare_clock_root [[$inst findITerm CLK] getNet]]
        if {$clock eq "NULL"} {
            error "no clock port behind [$inst getName]"
        }
        set reset [[$inst findITerm RESET_B] getNet]
        set box [$inst getBBox]
        lappend registers [list $region [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$clock getName] \
            [expr {[spare_live_reset $reset] ? [$reset getName] : ""}]]
    }
    return $registers
}

# PLACEMENT
# Clusters stand on a grid of the pitch over the core, one in each square
# that holds enough registers of the listed regions on one clock, at the
# mean of those registers. Two clusters of one clock closer than half the
# pitch serve each other's squares, so they merge, as where a small region
# straddles a corner of the grid. The region with most registers in a
# cluster owns it and gives its flops their clock, and the reset net of its
# register nearest to the cluster: a reset net that most of the region takes
# can run far from the cluster, and the slew repair then strings a dozen
# buffers along it. A region that owns no cluster still gets one in its
# fullest square.
proc place_spares {units {own ""}} {
    set block [ord::get_db_block]
    set registers [spare_registers $units $own]
    lassign [core_box] core_x core_y

    # Clock and reset of each region
    set regions {}
    set resets {}
    set domain_resets {}
    foreach register $registers {
        lassign $register region x y clock reset
        if {$reset ne ""} {
            dict update resets $region counts { dict incr counts $reset }
            dict update domain_resets $clock counts { dict incr counts $reset }
        }
        if {$region ni $regions} {
            lappend regions $region
        }
    }
    foreach region [concat $units [expr {$own eq "" ? {} : [list $own]}]] {
        if {$region ni $regions} {
            puts "SPARES region $region holds no register and gets no cluster"
        }
    }
    set region_clock {}
    set region_reset {}
    foreach region $regions {
        set counts {}
        foreach register $registers {
            if {[lindex $register 0] eq $region} {
                dict incr counts [lindex $register 3]
            }
        }
        set clock [spare_most $counts]
        dict set region_clock $region $clock
        if {[dict exists $resets $region]} {
            dict set region_reset $region [spare_most [dict get $resets $region]]
        } elseif {[dict exists $domain_resets $clock]} {
            dict set region_reset $region [spare_most [dict get $domain_resets $clock]]
        } else {
            error "no reset on $clock for the spares of $region"
        }
    }

    # Squares of the grid, by clock
    set squares {}
    foreach register $registers {
        lassign $register region x y clock reset
        if {$clock ne [dict get $region_clock $region]} continue
        set key [list $clock [expr {int(floor(($x - $core_x) / $::spare_pitch))}] \
            [expr {int(floor(($y - $core_y) / $::spare_pitch))}]]
        dict lappend squares $key [list $region $x $y $reset]
    }
    set groups {}
    dict for {key members} $squares {
        if {[llength $members] < $::spare_least_registers} continue
        lappend groups [list [lindex $key 0] $members [spare_mean $members 1] [spare_mean $members 2]]
    }

    # Merging, nearest pair first
    while {1} {
        set pair {}
        set nearest 0.0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] clock - x y
            for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
                lassign [lindex $groups $j] other - other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$other ne $clock || $distance >= $::spare_pitch / 2} continue
                if {![llength $pair] || $distance < $nearest} {
                    set pair [list $i $j]
                    set nearest $distance
                }
            }
        }
        if {![llength $pair]} break
        lassign $pair i j
        set clock [lindex $groups $i 0]
        set members [concat [lindex $groups $i 1] [lindex $groups $j 1]]
        set groups [lreplace [lreplace $groups $j $j] $i $i]
        lappend groups [list $clock $members [spare_mean $members 1] [spare_mean $members 2]]
    }

    set clusters {}
    set owners {}
    foreach group $groups {
        lassign $group clock members x y
        set counts {}
        foreach member $members {
            dict incr counts [lindex $member 0]
        }
        set owner [spare_most $counts]
        lappend clusters [list $owner $x $y [spare_reset $members $owner $x $y [dict get $region_reset $owner]]]
        dict incr owners $owner
    }
    foreach region $regions {
        if {[dict exists $owners $region]} continue
        set fullest {}
        dict for {key members} $squares {
            set mine [lsearch -all -inline -index 0 $members $region]
            if {[llength $mine] > [llength $fullest]} {
                set fullest $mine
            }
        }
        set x [spare_mean $fullest 1]
        set y [spare_mean $fullest 2]
        lappend clusters [list $region $x $y [spare_reset $fullest $region $x $y [dict get $region_reset $region]]]
    }

    # Clear of the blocks
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
    set clusters [lmap cluster $clusters {
        lassign $cluster region x y reset
        lset cluster 1 [lindex [spare_clear $x $y $boxes] 0]
        lset cluster 2 [lindex [spare_clear $x $y $boxes] 1]
        set cluster
    }]

    # Cells of each cluster
    set numbers {}
    set count 0
    foreach cluster [lsort -index 0 [lsort -real -index 1 $clusters]] {
        lassign $cluster region x y reset
        dict incr numbers $region
        set name spare_${region}_[dict get $numbers $region]
        spare_cluster $name $x $y [dict get $region_clock $region] $reset
        puts [format "SPARES %s at (%.0f, %.0f) um on %s, reset %s" $name $x $y [dict get $region_clock $region] $reset]
        incr count
    }
    if {$count == 0} {
        error "no region holds registers for spares"
    }
    global_connect
    puts "SPARES $count clusters of [expr {[llength [spare_cells]] / $count}] cells"
}

# Reset net of the region's register nearest to a place in its square. A
# region whose registers have no reset (the pass-through) takes that of the
# nearest register of the square on its clock, else the one of its clock.
proc spare_reset {members region x y fallback} {
    foreach own {1 0} {
        set best ""
        set nearest 0.0
        foreach member $members {
            lassign $member owner member_x member_y reset
            if {$reset eq "" || ($own && $owner ne $region)} continue
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $reset
                set nearest $distance
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return $fallback
}

# A place moved out of every block grown by the clearance, by the shortest way
proc spare_clear {x y boxes} {
    set margin [expr {$::spare_block_clearance + $::spare_row_width / 2}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $margin}]
        set y1 [expr {$y1 - $margin}]
        set x2 [expr {$x2 + $margin}]
        set y2 [expr {$y2 + $margin}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
            [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    list $x $y
}

proc spare_mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spare_mean {points index} {
    expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point $index }]] / double([llength $points])}
}

# The cells of a cluster go side by side in rows around its place, each
# input on a tie cell shared by at most the Liberty's fanout, and each
# output free. The flops take the region's clock and reset.
proc spare_cluster {name x y clock reset} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    lassign [core_box] core_x core_y

    set cells {}
    dict for {master count} $::spare_mix {
        regsub {^sg13g2_} $master "" function
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${function}_$index]
            lappend cells $inst
        }
    }

    # Inputs and flops
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [$block findNet $clock] }
                RESET_B { $iterm connect [$block findNet $reset] }
                default { lappend inputs $iterm }
            }
        }
    }

    # Ties
    set ties {}
    for {set start 0} {$start < [llength $inputs]} {incr start $::spare_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie_$index]
        set net [odb::dbNet_create $block ${name}_low_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $start [expr {$start + $::spare_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }

    # Rows around the place, on the site grid
    set width 0.0
    foreach inst [concat $cells $ties] {
        set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set rows [expr {max(1, int(ceil($width / $::spare_row_width)))}]
    set left [expr {$core_x + round(($x - $::spare_row_width / 2 - $core_x) / $site_width) * $site_width}]
    set bottom [expr {$core_y + round(($y - $rows * $row_height / 2 - $core_y) / $row_height) * $row_height}]
    set cursor $left
    set row 0
    foreach inst [concat $cells $ties] {
        set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$cursor + $cell_width > $left + $::spare_row_width && $cursor > $left} {
            incr row
            set cursor $left
        }
        $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($bottom + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $cell_width}]
    }

    # Repair and the tree leave the gates, ties and tie nets alone. The flops
    # stay free, since the tree builder stops at a clock pin it may not touch.
    foreach inst [concat $cells $ties] {
        if {[[$inst getMaster] getName] ne $::spare_flop} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach tie $ties {
        set_dont_touch [get_nets [[[$tie findITerm L_LO] getNet] getName]]
    }
}

# CLOCKS OF THE SPARE FLOPS
# The spare flops leave the clock while the tree is built and are hung on
# it afterwards. As sinks, the partition's 40 spare flops gave its tree an
# eleventh level, 0.38 ns of skew against 0.25 and 0.19 ns less setup slack
# at the tree's stage. Each flop then joins the leaf of its own clock whose
# nearest sink is nearest to it: a net that the tree's buffers alone drive
# from the port, that clocks flops and nothing else, and that has room
# under the fanout limit. A leaf takes the flops of one cluster only, and
# the flop moves beside that sink. A clock buffer of the spares' own, fed
# from the tree where room was, put them 0.6 ns off the registers' mean,
# which sign-off fails for them as port registers (their reset comes from a
# port). Where a clock has no such leaf, as the ring in the top, whose
# leaves lie behind clock gates, the nearest net ahead of the gates serves.
proc spare_flops_off_tree {} {
    set roots {}
    foreach inst [spare_cells] {
        if {[[$inst getMaster] getName] ne $::spare_flop} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        dict set roots [$inst getName] [$clock getName]
        [$inst findITerm CLK] disconnect
    }
    return $roots
}

# Port net behind a tree net, through buffers and inverters only
proc spare_tree_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc hang_spare_flops {roots} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [spare_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set root [spare_tree_root $net]
        if {$root eq ""} continue
        set leaf 1
        set places {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || [string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
            lappend places [lrange [[$iterm getInst] getLocation] 0 1]
        }
        dict lappend taps $root,[expr {$leaf ? "leaves" : "trunks"}] [list $net $places]
    }

    set taken {}
    dict for {name root} $roots {
        set flop [$block findInst $name]
        regexp {^(spare_.+?_[0-9]+)_} $name all cluster
        lassign [$flop getLocation] x y
        set best NULL
        set nearest 0
        foreach tier {leaves trunks} {
            foreach tap [expr {[dict exists $taps $root,$tier] ? [dict get $taps $root,$tier] : {}}] {
                lassign $tap net places
                if {[llength [$net getITerms]] > $::spare_fanout} continue
                if {[dict exists $taken $net] && [dict get $taken $net] ne $cluster} continue
                foreach place $places {
                    lassign $place sink_x sink_y
                    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                    if {$best eq "NULL" || $distance < $nearest} {
                        set best $net
                        set nearest $distance
                        set beside $place
                    }
                }
            }
            if {$best ne "NULL"} break
        }
        if {$best eq "NULL"} {
            error "no net of the $root tree has room for $name"
        }
        dict set taken $best $cluster

        # The flop moves beside the leaf's nearest sink, so that its clock
        # wire is as short as its neighbours' and it sees their arrival.
        # Left where its cluster stands, wires of up to 870 um broke the
        # clock slew limit and slowed the real sinks of the leaf.
        [$flop findITerm CLK] connect $best
        $flop setPlacementStatus PLACED
        $flop setLocation {*}$beside
        puts [format "SPARES %s on %s, moved %.0f um to its nearest sink" $name [$best getName] [expr {$nearest / double($dbu)}]]
    }
}

# Spares are held where legalization put them, so later stages move none
proc hold_spares {} {
    foreach inst [spare_cells] {
        $inst setPlacementStatus FIRM
    }
}

# REPORT
# Clusters, cells by master and area, each cell with its place. A later
# stage compares every spare with the placed record and fails on one that
# is missing, resized or moved, or that lost its hold.
proc report_spares {stage {record ""} {movable {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spares [spare_cells]
    set clusters {}
    set masters {}
    set area 0.0
    set loose {}
    set used {}
    foreach inst $spares {
        set master [$inst getMaster]
        regexp {^(spare_.+?_[0-9]+)_} [$inst getName] all cluster
        dict incr clusters $cluster
        dict incr masters [$master getName]
        set area [expr {$area + [master_area $master]}]
        set flop [expr {[$master getName] eq $::spare_flop}]
        if {!$flop && ![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[string match sg13g2_tie* [$master getName]]} {
                if {![$net isDoNotTouch] || [llength [$net getITerms]] - 1 > $::spare_fanout} {
                    lappend loose [$net getName]
                }
            } else {
                set others [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                        incr others
                    }
                }
                if {$others} {
                    lappend used [$inst getName]
                }
            }
        }
    }

    set missing {}
    set resized {}
    set moved {}
    if {$record ne ""} {
        set file [open $record]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] ne "cell"} continue
            lassign $line - name master x y
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend missing $name
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend resized $name
            }
            lassign [$inst getLocation] now_x now_y
            if {($now_x != $x || $now_y != $y) && $master ni $movable} {
                lappend moved $name
            }
        }
        close $file
        if {[llength $spares] == 0 && [llength $missing] == 0} {
            lappend missing "every spare"
        }
    }

    set file [open $::build/reports/$stage.spares.txt w]
    puts $file "clusters [dict size $clusters]"
    puts $file "cells [llength $spares]"
    puts $file [format "area_um2 %.1f" $area]
    puts $file [format "share_of_cell_area_pct %.2f" [expr {100.0 * $area / [cell_area]}]]
    puts $file "outputs_in_use [llength $used]"
    if {$record ne ""} {
        puts $file "missing [llength $missing]"
        puts $file "resized [llength $resized]"
        puts $file "moved [llength $moved]"
    }
    puts $file "not_held [llength $loose]"
    dict for {master count} [lsort -stride 2 $masters] {
        puts $file [format "master %-16s %4d %9.1f" $master $count [expr {$count * [master_area [[ord::get_db] findMaster $master]]}]]
    }
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
        set flop [$block findInst ${cluster}_[string range $::spare_flop 7 end]_0]
        lassign [$flop getLocation] x y
        set clock [spare_clock_root [[$flop findITerm CLK] getNet]]
        set reset [[$flop findITerm RESET_B] getNet]
        puts $file [format "cluster %-24s %4d cells at (%.1f, %.1f) um, clock %s, reset %s" $cluster \
            [dict get $clusters $cluster] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$clock eq "NULL" ? "none" : [$clock getName]}] [expr {$reset eq "NULL" ? "none" : [$reset getName]}]]
    }
    foreach name [lsort -dictionary [lmap inst $spares { $inst getName }]] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $file "cell [$inst getName] [[$inst getMaster] getName] $x $y"
    }
    close $file

    puts [format "SPARES %s: %d clusters, %d cells, %.0f um2, %d missing, %d resized, %d moved, %d not held, %d outputs in use" \
        $stage [dict size $clusters] [llength $spares] $area [llength $missing] [llength $resized] [llength $moved] \
        [llength $loose] [llength $used]]
    set faults [concat $missing $resized $moved $loose]
    if {[llength $faults]} {
        error "spares changed since placement: [lrange $faults 0 9]"
    }
}

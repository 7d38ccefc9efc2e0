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

# Clock net at the port, through the clock gates, buffers, inverters and
# delay cells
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
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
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
# The spare flops leave the clock while the tree is built, since as its
# sinks the partition's 40 flops gave the tree an eleventh level and 0.38 ns
# of skew against 0.25, and get a chain of clock cells of their cluster's
# own afterwards.
set spare_clock_buffer sg13g2_buf_2
set spare_clock_inverter sg13g2_inv_2
set spare_feed_buffer sg13g2_buf_8
set spare_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set spare_neighbours 16
set spare_clock_tolerance 0.025
set spare_clock_reach 500.0
set spare_feed_distance 80.0

# A tap's wire is weighed against its arrival at 0.1 ns per 500 um
set spare_wire_cost 0.0002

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

# Port net behind a tree net, through buffers and inverters only, and
# whether the net is inverted from it
proc spare_tree_root {net} {
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [list [$net getName] $inverted]
        }
        set driver [spare_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc spare_centre {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_pin {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Arrival of the clock's rising edge at a pin, midway between early and
# late, as a rising edge there or, behind an inverter, a falling one
proc spare_arrival {pin corner {edge r}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set pattern [expr {$edge eq "r" ? {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} : {\(\S+ \^\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)}}]
    if {![regexp $pattern $text all early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Middle of each cluster's gates
proc spare_cluster_places {} {
    set points {}
    foreach inst [spare_cells] {
        if {[[$inst getMaster] getName] eq $::spare_flop} continue
        regexp {^(spare_.+?_[0-9]+)_} [$inst getName] all cluster
        dict lappend points $cluster [spare_centre $inst]
    }
    set places {}
    dict for {cluster list} $points {
        dict set places $cluster [list [spare_mean $list 0] [spare_mean $list 1]]
    }
    return $places
}

# Clock pins of the registers as {pin x y}, by the port that clocks them
proc spare_clocked_registers {} {
    set registers {}
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match *gcp* [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set net [$clock getNet]
        if {![dict exists $roots $net]} {
            set root [spare_clock_root $net]
            dict set roots $net [expr {$root eq "NULL" ? "" : [$root getName]}]
        }
        set root [dict get $roots $net]
        if {$root eq ""} continue
        dict lappend registers $root [concat [list [$inst getName]/CLK] [spare_centre $inst]]
    }
    return $registers
}

proc spare_nearest {registers x y} {
    set ranked [lmap register $registers {
        lassign $register pin register_x register_y
        list [expr {abs($register_x - $x) + abs($register_y - $y)}] $pin
    }]
    lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::spare_neighbours - 1}]] { lindex $entry 1 }
}

proc spare_clock_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_(leaf|feed|delay)_spare_} [$inst getName]]} continue
        set inst
    }
}

# Each cluster's flops get a leaf cell of their own, placed in the
# cluster. It is fed from the ungated net of the tree, with room under the
# fanout limit and within reach, that brings the flops nearest to the mean
# arrival of the cluster's neighbouring registers at the slow corner, less
# what the extra load shifts that net's own sinks and a price on the new
# wire. The best taps by a first guess are tried with the cells in place.
# The leaf is an inverter where the tap is inverted, as in the ring's tree.
#
# Most registers of the columns and of the dual-prime stage sit behind
# clock gates, and the ungated nets near such a cluster are few, full or up
# to 0.5 ns early. Where the new wire would leave a tap's nearest pin by
# more than the feed distance, a buffer of the cluster's own at that pin
# carries it, so that the tap's sinks see one more pin only, and delay
# cells ahead of that buffer take up what the tap leaves early. The feed's
# net then arrives one cell ahead of the neighbours at the cluster, so a
# later cluster may take it as its tap.
proc hang_spare_flops {roots} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set corner [[lindex [sta::scenes] 0] name]
    set registers [spare_clocked_registers]
    set places [spare_cluster_places]
    estimate_parasitics -placement

    # Taps as {net driver_pin inverted points}
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [spare_driver $net]
        if {$driver eq "NULL"} continue
        set macro 0
        set points {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
            lappend points [spare_centre [$iterm getInst]]
        }
        set root [spare_tree_root $net]
        if {$macro || ![llength $root]} continue
        lassign $root port inverted
        dict lappend taps $port [list $net [spare_pin $driver] $inverted $points]
    }

    set clusters {}
    dict for {name root} $roots {
        regexp {^(spare_.+?_[0-9]+)_} $name all cluster
        dict lappend clusters $cluster $name
        dict set cluster_roots $cluster $root
    }
    dict for {cluster flops} $clusters {
        set root [dict get $cluster_roots $cluster]
        lassign [dict get $places $cluster] x y
        set target [spare_mean_of [lmap pin [spare_nearest [dict get $registers $root] $x $y] {
            set arrival [spare_arrival $pin $corner]
            if {$arrival eq ""} continue
            set arrival
        }]]

        # First guess: a cell takes about 0.1 ns, and the wire 0.3 ns a mm
        set ranked {}
        foreach tap [expr {[dict exists $taps $root] ? [dict get $taps $root] : {}}] {
            lassign $tap tap_net pin inverted points
            if {[llength [$tap_net getITerms]] > $::spare_fanout} continue
            set distance {}
            foreach point $points {
                lassign $point point_x point_y
                set span [expr {abs($point_x - $x) + abs($point_y - $y)}]
                if {$distance eq "" || $span < $distance} {
                    set distance $span
                    set branch $point
                }
            }
            if {$distance > $::spare_clock_reach} continue
            set arrival [spare_arrival $pin $corner [expr {$inverted ? "f" : "r"}]]
            if {$arrival eq ""} continue
            set guess [expr {$arrival + 0.1 * (1 + ($distance > $::spare_feed_distance)) + 0.0003 * $distance}]
            set late [expr {max(0.0, $guess - $target)}]
            lappend ranked [list [expr {5 * $late + $target - $guess + $::spare_wire_cost * $distance}] \
                $tap_net $inverted $branch $distance]
        }
        if {![llength $ranked]} {
            error "no net of the $root tree within $::spare_clock_reach um of $cluster has room"
        }

        # Trials
        set trials [lrange [lsort -real -index 0 $ranked] 0 7]
        set before {}
        foreach trial $trials {
            foreach iterm [[lindex $trial 1] getITerms] {
                if {![$iterm isInputSignal]} continue
                dict set before [spare_pin $iterm] [spare_arrival [spare_pin $iterm] $corner]
            }
        }
        set best {}
        foreach trial $trials {
            lassign $trial - tap_net inverted branch distance
            spare_chain $cluster $flops $tap_net $inverted $branch $distance
            estimate_parasitics -placement
            set arrival [spare_mean_of [lmap flop $flops { spare_arrival $flop/CLK $corner }]]
            set shift 0.0
            foreach iterm [$tap_net getITerms] {
                set pin [spare_pin $iterm]
                if {[dict exists $before $pin] && [dict get $before $pin] ne ""} {
                    set shift [expr {max($shift, abs([spare_arrival $pin $corner] - [dict get $before $pin]))}]
                }
            }
            set late [expr {max(0.0, $arrival - $target)}]
            set score [expr {5 * $late + $target - $arrival + 4 * $shift + $::spare_wire_cost * $distance}]
            if {![llength $best] || $score < [lindex $best 0]} {
                set best [list $score $tap_net $inverted $branch $distance $shift]
            }
        }
        lassign $best score tap_net inverted branch distance shift
        lassign [spare_chain $cluster $flops $tap_net $inverted $branch $distance] leaf feed
        estimate_parasitics -placement
        set arrival [spare_mean_of [lmap flop $flops { spare_arrival $flop/CLK $corner }]]

        # Delay cells at the head of the chain, each the longest that does
        # not overshoot
        set head [expr {$feed eq "NULL" ? $leaf : $feed}]
        lassign [spare_centre $head] head_x head_y
        set delays {}
        while {$target - $arrival > $::spare_clock_tolerance && [llength $delays] < 4} {
            set name clock_delay_${cluster}_[llength $delays]
            set cell [insert_buffer -buffer_cell [lindex $::spare_delay_cells 0] -load_pins [list [$head getName]/A] \
                -buffer_name $name -net_name $name -location [list $head_x $head_y]]
            set inst [$block findInst [get_full_name $cell]]
            foreach master $::spare_delay_cells {
                $inst swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set arrival [spare_mean_of [lmap flop $flops { spare_arrival $flop/CLK $corner }]]
                if {$arrival - $target < $::spare_clock_tolerance} break
            }
            lappend delays [$inst getName]
        }
        set cells [concat [list [$leaf getName]] $delays]
        if {$feed ne "NULL"} {
            lappend cells [$feed getName]
            dict lappend taps $root [list [[$feed findITerm X] getNet] [spare_pin [$feed findITerm X]] $inverted \
                [list $branch [spare_centre $leaf]]]
        }
        set_dont_touch [get_cells $cells]
        puts [format "SPARES %s clocked from %s %.0f um away through %d cells, %.3f ns against its neighbours' %.3f ns, tap's sinks %.3f ns later" \
            $cluster [$tap_net getName] $distance [llength $cells] $arrival $target $shift]
    }
    estimate_parasitics -placement
}

# A cluster's leaf and feed, built afresh on a tap. The leaf stands beside
# the first flop and the feed, where the wire is long, at the branch.
proc spare_chain {cluster flops tap_net inverted branch distance} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # A net never takes a cell's name, which a netlist can't hold
    foreach {name net_name} [list clock_leaf_$cluster clock_$cluster clock_feed_$cluster clock_feed_net_$cluster] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
        }
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }

    set first [$block findInst [lindex $flops 0]]
    lassign [$first getLocation] flop_x flop_y
    set leaf [odb::dbInst_create $block [$db findMaster [expr {$inverted ? $::spare_clock_inverter : $::spare_clock_buffer}]] \
        clock_leaf_$cluster]
    $leaf setLocation [expr {$flop_x + [[$first getMaster] getWidth]}] $flop_y
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_$cluster]
    $net setSigType CLOCK
    [spare_output $leaf] connect $net
    foreach flop $flops {
        [[$block findInst $flop] findITerm CLK] connect $net
    }

    if {$distance <= $::spare_feed_distance} {
        [$leaf findITerm A] connect $tap_net
        return [list $leaf NULL]
    }
    set feed [odb::dbInst_create $block [$db findMaster $::spare_feed_buffer] clock_feed_$cluster]
    lassign $branch x y
    $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block clock_feed_net_$cluster]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    [$feed findITerm A] connect $tap_net
    [$leaf findITerm A] connect $feed_net
    return [list $leaf $feed]
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Spares and their clock cells are held where legalization put them, so
# later stages move none
proc hold_spares {} {
    foreach inst [concat [spare_cells] [spare_clock_cells]] {
        $inst setPlacementStatus FIRM
    }
}

# REPORT
# Clusters, cells by master and area, each cell and clock buffer with its
# place, and each flop's distance from its cluster and clock arrival against
# the cluster's neighbouring registers. A later stage compares every spare
# and clock buffer with the record of an earlier one and fails on one that
# is missing, resized or moved, or that lost its hold, and on a flop that
# no clock port reaches.
proc report_spares {stage {record ""}} {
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

    set clock_cells [spare_clock_cells]
    foreach inst $clock_cells {
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose [$inst getName]
        }
    }

    # Flops against their clusters
    set corners [lmap scene [sta::scenes] { $scene name }]
    set places [spare_cluster_places]
    set registers [spare_clocked_registers]
    set unclocked {}
    set flops {}
    foreach inst $spares {
        if {[[$inst getMaster] getName] ne $::spare_flop} continue
        regexp {^(spare_.+?_[0-9]+)_} [$inst getName] all cluster
        lassign [spare_centre $inst] x y
        lassign [dict get $places $cluster] cluster_x cluster_y
        set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        set net [[$inst findITerm CLK] getNet]
        set root [expr {$net eq "NULL" ? "NULL" : [spare_clock_root $net]}]
        if {$root eq "NULL" || ![dict exists $registers [$root getName]]} {
            lappend unclocked [$inst getName]
            lappend flops [list [$inst getName] $distance none {}]
            continue
        }
        set neighbours [spare_nearest [dict get $registers [$root getName]] $cluster_x $cluster_y]
        set times {}
        foreach corner $corners {
            set arrival [spare_arrival [$inst getName]/CLK $corner]
            set around [lmap pin $neighbours { spare_arrival $pin $corner }]
            if {$arrival eq "" || "" in $around} {
                lappend unclocked [$inst getName]
                break
            }
            lappend times $corner [list $arrival [spare_mean_of $around]]
        }
        lappend flops [list [$inst getName] $distance [$net getName] $times]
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
            if {$now_x != $x || $now_y != $y} {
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
    puts $file "unclocked_flops [llength $unclocked]"
    set distances [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    if {[llength $distances]} {
        puts $file [format "flop_distance_median_um %.1f" [lindex $distances [expr {[llength $distances] / 2}]]]
        puts $file [format "flop_distance_max_um %.1f" [lindex $distances end]]
    }
    foreach corner $corners {
        set offsets [lmap flop $flops {
            if {![dict exists [lindex $flop 3] $corner]} continue
            lassign [dict get [lindex $flop 3] $corner] arrival around
            expr {abs($arrival - $around)}
        }]
        if {[llength $offsets]} {
            puts $file [format "flop_offset_max_ns_%s %.3f" $corner [tcl::mathfunc::max {*}$offsets]]
        }
    }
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
    foreach flop [lsort -dictionary -index 0 $flops] {
        lassign $flop name distance net times
        set line [format "flop %-32s %6.1f um from its cluster, clock %s" $name $distance $net]
        dict for {corner pair} $times {
            lassign $pair arrival around
            append line [format ", %s %.3f ns against %.3f ns (%+.3f)" $corner $arrival $around [expr {$arrival - $around}]]
        }
        puts $file $line
    }
    foreach name [lsort -dictionary [lmap inst [concat $spares $clock_cells] { $inst getName }]] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $file "cell [$inst getName] [[$inst getMaster] getName] $x $y"
    }
    close $file

    puts [format "SPARES %s: %d clusters, %d cells, %.0f um2, %d missing, %d resized, %d moved, %d not held, %d unclocked, %d outputs in use" \
        $stage [dict size $clusters] [llength $spares] $area [llength $missing] [llength $resized] [llength $moved] \
        [llength $loose] [llength $unclocked] [llength $used]]
    set faults [concat $missing $resized $moved $loose $unclocked]
    if {[llength $faults]} {
        error "spares changed since placement: [lrange $faults 0 9]"
    }
}

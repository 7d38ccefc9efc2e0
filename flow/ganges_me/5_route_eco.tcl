# LAST REPAIRS ON THE ROUTES

set ::repeater_pattern {^sg13g2_(buf|inv)_[0-9]+$}

# The buffers and inverters that an input port reaches through buffers and
# inverters alone, the diodes on their nets, and the other loads, each with
# the count of inverters on its way
proc port_chain {bterm} {
    set cells {}
    set diodes {}
    set sinks {}
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_antennanp"} {
                lappend diodes $inst
            } elseif {[regexp $::repeater_pattern $master]} {
                lappend cells $inst
                set inverting [string match *_inv_* $master]
                set out [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$parity + $inverting}]]
                }
            } else {
                lappend sinks [list $iterm $parity]
            }
        }
    }
    list $cells $diodes $sinks
}

# The blockages between the windows cover the foot of each channel, where
# the top's own ports stand, so a short one over the pin is opened for the
# port's buffer
proc open_foot {pin_x partition_bottom} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {round($pin_x * $dbu)}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMax] > $partition_bottom || [$box xMin] > $x || [$box xMax] < $x} continue
        if {[$box xMax] - [$box xMin] > round(20 * $dbu)} continue
        puts [format "ROUTE ECO opened the rows from x = %.2f to %.2f um below the partitions" \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        odb::dbBlockage_destroy $blockage
    }
}

proc new_cell {master name x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Legalizes the given cells with every other cell locked
proc legalize_only {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc cell_centre {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SOUTH PORT CHAINS
# The rows below the partitions are three rows high and open only in
# windows beside the partitions' south pins, and the channels hold none.
# Repair buffers that find no room there are legalized into far windows,
# and the next round strings more along the way (scan_in[17] went through
# 17 buffers over 5 mm, r34). A south input port whose path misses setup
# loses that chain. A new port buffer stands beside the pin, and a load in
# the stripe is reached through a buffer at the channel's mouth and a delay
# cell beside the load, which keeps the hold margin of input ports. The
# arguments are the stripe's lowest row, the highest row below the
# partitions (both in um) and the partitions' lower edge in database units.
proc repair_port_chains {stripe_y foot_y partition_bottom} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_bottom [[$block getDieArea] yMin]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set changed {}
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        set pin [$bterm getBBox]
        if {[$pin yMin] != $die_bottom} continue
        set ends [find_timing_paths -from [get_ports [$bterm getName]] -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends] || [[lindex $ends 0] slack] >= 0} continue
        lassign [port_chain $bterm] cells diodes sinks
        if {![llength $cells] || [llength $sinks] != 1} {
            puts "ROUTE ECO [$bterm getName] misses setup by [format %.3f [expr {-1e9 * [[lindex $ends 0] slack]}]] ns with [llength $sinks] loads behind its buffers"
            continue
        }
        lassign [lindex $sinks 0] sink inverters
        if {$inverters % 2} {
            error "[$bterm getName] reaches its load through $inverters inverters"
        }
        set sink_inst [$sink getInst]
        set old_slack [expr {1e9 * [[lindex $ends 0] slack]}]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set partition_pin [[$sink_inst getMaster] isBlock]
        if {$partition_pin} {
            set sink_y 0.0
        } else {
            set sink_y [lindex [cell_centre $sink_inst] 1]
        }

        # Take the chain and its diodes out; kept nets are freed meanwhile
        set freed {}
        foreach inst [concat $cells $diodes] {
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                    dict set old_nets [$other getName] $other
                    if {[$other isDoNotTouch]} {
                        $other setDoNotTouch 0
                        lappend freed [$other getName]
                    }
                }
            }
        }
        foreach inst [concat $cells $diodes] {
            odb::dbInst_destroy $inst
        }
        set name [string map {[ _ ] {}} [$bterm getName]]
        open_foot $pin_x $partition_bottom
        set port_buffer [new_cell sg13g2_buf_8 "eco_port_$name" $pin_x $foot_y]
        [$port_buffer findITerm A] connect $net
        set wire [odb::dbNet_create $block "eco_port_wire_$name"]
        [$port_buffer findITerm X] connect $wire
        set placed [list $port_buffer]
        if {$sink_y > $stripe_y} {
            set mouth [new_cell sg13g2_buf_8 "eco_mouth_$name" $pin_x $stripe_y]
            [$mouth findITerm A] connect $wire
            set mouth_net [odb::dbNet_create $block "eco_mouth_wire_$name"]
            [$mouth findITerm X] connect $mouth_net
            # Without this cell flat timing read the mended scan_in[17] path
            # 0.03 ns short of hold at fast, since it takes the top's inputs
            # earlier than the top's own timing does
            lassign [cell_centre $sink_inst] sink_x sink_y
            set delay [new_cell sg13g2_dlygate4sd3_1 "eco_hold_$name" $sink_x $sink_y]
            [$delay findITerm A] connect $mouth_net
            set load_net [odb::dbNet_create $block "eco_hold_wire_$name"]
            [$delay findITerm X] connect $load_net
            lappend placed $mouth $delay
            lappend changed $mouth_net $load_net
        } else {
            set load_net $wire
        }
        $sink disconnect
        $sink connect $load_net
        if {$partition_pin} {
            set diode [new_cell sg13g2_antennanp "eco_diode_$name" $pin_x $foot_y]
            [$diode findITerm A] connect $load_net
            lappend placed $diode
        }
        lappend changed $net $wire
        foreach kept $freed {
            set other [$block findNet $kept]
            if {$other ne "NULL"} {
                $other setDoNotTouch 1
            }
        }
        legalize_only $placed
        foreach inst $placed {
            lassign [cell_centre $inst] x y
            puts [format "ROUTE ECO %s: %s at (%.1f, %.1f) um" [$bterm getName] [$inst getName] $x $y]
        }
        puts [format "ROUTE ECO %s took %d cells and %d diodes off its path to %s/%s (%.3f ns)" \
            [$bterm getName] [llength $cells] [llength $diodes] [$sink_inst getName] [[$sink getMTerm] getName] $old_slack]
        incr count
    }
    # Nets that the chain's removal left without pins go
    if {[info exists old_nets]} {
        dict for {name old} $old_nets {
            set old [$block findNet $name]
            if {$old eq "NULL"} continue
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            } else {
                lappend changed $old
            }
        }
    }
    puts "ROUTE ECO $count south input ports mended"
    return $changed
}

# REGIONS OVER FENCES
# The test stages' regions lie partly over the exclusive pass-through
# fences, and sign-off's placement check fails a cell of a stage's group in
# that part (19 hold buffers and, once they were moved, 8 cells with the
# stages' registers, r34). Such a region is clipped off the fence and grows
# downward by whole rows to keep its area, and its cells outside are
# legalized into it.
proc clip_regions {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set fences {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend fences {*}[$region getBoundaries]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || [$region getRegionType] ne "INCLUSIVE"} continue
        set clipped 0
        set boxes {}
        foreach box [$region getBoundaries] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            foreach fence $fences {
                if {$x2 <= [$fence xMin] || $x1 >= [$fence xMax] || $y2 <= [$fence yMin] || $y1 >= [$fence yMax]} continue
                if {$x1 < [$fence xMin] && $x2 <= [$fence xMax]} {
                    set x2 [$fence xMin]
                } elseif {$x1 >= [$fence xMin] && $x2 > [$fence xMax]} {
                    set x1 [$fence xMax]
                } else {
                    error "region [$region getName] holds the fence at [$fence xMin] to [$fence xMax] inside it"
                }
                set clipped 1
            }
            # Other cells share the region, so the box keeps its area
            set old_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            set rows [expr {int(ceil($old_area / ($x2 - $x1) / $row_height - 1e-9))}]
            set y1 [expr {$y2 - $rows * $row_height}]
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
        if {!$clipped} continue
        # A region's boxes can't be changed, so region and group are made anew
        set name [$region getName]
        set group_name [$group getName]
        set members [$group getInsts]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
            puts [format "ROUTE ECO region %s clipped to (%.2f, %.2f) to (%.2f, %.2f) um" $name \
                {*}[lmap value $box { expr {$value / double($dbu)} }]]
        }
        set group [odb::dbGroup_create $region $group_name]
        foreach inst $members {
            $group addInst $inst
        }
        foreach inst $members {
            set cell [$inst getBBox]
            set inside 0
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend moved $inst
            }
        }
    }
    set changed {}
    if {[llength $moved]} {
        legalize_only $moved
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend changed $net
                }
            }
        }
    }
    puts "ROUTE ECO [llength $moved] cells moved into their clipped regions"
    return $changed
}

# SCAN CELLS AND CHAINS
# The router has no scan commands, so flip-flops are swapped and chains are
# stitched on the database. Only the top's own flops are touched here, since
# the partitions' chains reach their ports straight from the netlist.

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Output net of a pin, made if the pin drives nothing yet
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[dict exists $::scan_twins $name] || $name in [dict values $::scan_twins]}
}

# Each plain flip-flop becomes its scan twin under the same name, with the
# same connections. The scan input stays open until the chains are stitched.
proc swap_scan_flops {enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $plain]] $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        incr count
    }
    puts "SCAN swapped $count flip-flops"
    return $count
}

# CLOCK DOMAINS

# Port that clocks a register, traced back through buffers, inverters and
# clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# First stage of a synchronizer: named so by the wrapper, or loaded from a
# constant or from the other clock domain. No chain may end on one.
proc first_sync_stage {inst root} {
    if {[regexp {(\.meta(\[|$)|\.stages\[0\])} [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {[is_register $driver] && [clock_root $driver] ne $root} {
            return 1
        }
    }
    return 0
}

# ORDER

# Serpentine through columns of a strip, in the given direction along x
proc serpentine {points direction} {
    set column_width 30.0
    set columns {}
    foreach point $points {
        dict lappend columns [expr {int(floor([lindex $point 1] / $column_width))}] $point
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction < 0} {
        set keys [lreverse $keys]
    }
    set path {}
    set turn 0
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {$turn % 2} {
            set column [lreverse $column]
        }
        lappend path {*}[lmap point $column { lindex $point 0 }]
        incr turn
    }
    return $path
}

# The scan pins enter the stripe through the channel at x = anchor. Flops
# are split into equal bands from west to east, one chain each. A chain
# leaves the anchor along the lower half of the stripe, turns at the far end
# of its band and comes back along the upper half, so both of its ends lie
# next to the channel.
proc scan_order {flops chains anchor} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set points [lsort -real -index 1 $points]
    set ys [lsort -real [lmap point $points { lindex $point 2 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set total [llength $points]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $points [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set parts {west_lower {} west_upper {} east_upper {} east_lower {}}
        foreach point $band {
            lassign $point inst x y
            set side [expr {$x < $anchor ? "west" : "east"}]
            set half [expr {$y < $middle ? "lower" : "upper"}]
            dict lappend parts ${side}_$half $point
        }
        set path {}
        foreach {part direction} {west_lower -1 west_upper 1 east_upper 1 east_lower -1} {
            lappend path {*}[serpentine [dict get $parts $part] $direction]
        }
        lappend order $path
    }
    return $order
}

# STITCHING

# Constant that drives a net, through buffers; the cells on the way are
# returned, the tie last, or nothing if the net carries a signal
proc constant_driver {net} {
    set cells {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        lappend cells $driver
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return $cells
        }
        if {![string match sg13g2_buf_* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# The netlist ties a chain's scan_out low. The port leaves the constant,
# whose cells go once nothing else uses them, and a buffer drives it from
# the chain's last flop.
proc connect_chain {path chain} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $path {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set constant [constant_driver $old]
        if {![llength $constant]} {
            error "scan_out\[$chain\] is not driven by a constant"
        }
        $bterm disconnect
        foreach cell $constant {
            foreach iterm [$cell getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set net [$iterm getNet]
                }
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    set out [odb::dbNet_create $block "scan_out_chain_$chain"]
    $bterm connect $out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
}

# Core flops go to the given chains, the ring's flops to a chain of their own
proc stitch_scan_chains {core_chains ring_chain anchor} {
    set twins [dict values $::scan_twins]
    set core {}
    set ring {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $twins} continue
        switch [clock_root $inst] {
            clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "[$inst getName] is clocked by neither clk nor ring_clk" }
        }
    }
    set plan {}
    foreach chain $core_chains path [scan_order $core [llength $core_chains] $anchor] {
        lappend plan $chain $path clk
    }
    lappend plan $ring_chain [lindex [scan_order $ring 1 $anchor] 0] ring_clk

    foreach {chain path root} $plan {
        for {set turn 0} {$turn < [llength $path]} {incr turn} {
            if {![first_sync_stage [lindex $path end] $root]} break
            set path [linsert [lrange $path 0 end-1] 0 [lindex $path end]]
        }
        connect_chain $path $chain
        puts "SCAN chain $chain on $root: [llength $path] flip-flops, from [[lindex $path 0] getName] to [[lindex $path end] getName]"
    }
}

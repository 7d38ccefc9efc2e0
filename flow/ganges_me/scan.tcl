# CLOCK DOMAINS

# Port that clocks a register, traced back through buffers, inverters and
# clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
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

# A register whose D comes from a constant or from another clock domain is
# the first stage of a synchronizer, and no chain may end on it.
proc synchronizer_input {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[is_register $driver] && [clock_root $driver] ne $root} { return 1 }
    }
    return 0
}

# ORDER

# Serpentine order in columns across the stripe, from west to east
proc serpentine {insts column_width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($column_width * $dbu))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# STITCHING

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# The chain's scan_out port is tied low in the netlist. The tie is removed
# and a buffer drives the port from the last register.
proc connect_chain {registers chain} {
    set block [ord::get_db_block]
    set previous [port_net scan_in\[$chain\]]
    foreach register $registers {
        [$register findITerm SCD] connect $previous
        set previous [output_net $register]
    }
    set out [port_net scan_out\[$chain\]]
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    set last [lindex $registers end]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Core registers are split by position into equal chains, west to east;
# the ring's registers form a chain of their own.
proc stitch_scan_chains {core_chains ring_chain} {
    global scan_twin
    set core {}
    set ring {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $scan_twin]} continue
        if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
        switch [clock_root $inst] {
            clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "[$inst getName] is clocked by neither clk nor ring_clk" }
        }
    }
    set core [serpentine $core 30.0]
    set count [llength $core]
    set chains [llength $core_chains]
    set plan {}
    foreach chain $core_chains index [lsearch -all $core_chains *] {
        set first [expr {$index * $count / $chains}]
        set last [expr {($index + 1) * $count / $chains - 1}]
        lappend plan $chain [lrange $core $first $last] clk
    }
    lappend plan $ring_chain [serpentine $ring 30.0] ring_clk
    foreach {chain registers root} $plan {
        for {set turn 0} {$turn < [llength $registers]} {incr turn} {
            if {![synchronizer_input [lindex $registers end] $root]} break
            set registers [linsert [lrange $registers 0 end-1] 0 [lindex $registers end]]
        }
        connect_chain $registers $chain
        puts "scan chain $chain: [llength $registers] registers on $root, first [[lindex $registers 0] getName], last [[lindex $registers end] getName]"
    }
}

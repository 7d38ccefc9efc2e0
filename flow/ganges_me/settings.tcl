# PATHS

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set build [setting BUILD build/ganges_me]
set netlist [setting NETLIST $build/1_synth.v]
set views [setting VIEWS build/me_search/views]
set sdc [setting SDC constraints/ganges_me.func.sdc]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
file mkdir $build/reports
set_thread_count [setting THREADS 4]

# GRID

set x_pitch 0.48
set y_pitch 0.42
set strap_width 10.0
set strap_pitch 60.0

# Library corners of the cells, the SRAM and the partition views
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C me_search_slow}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C me_search_fast}
}

proc read_top_views {corner} {
    global kit views corner_names
    lassign [dict get $corner_names $corner] cells sram partition
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_lef $views/me_search.lef
    read_top_liberty $corner
}

proc read_top_liberty {corner} {
    global kit views corner_names
    lassign [dict get $corner_names $corner] cells sram partition
    read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty $kit/sg13g2_sram/lib/$sram.lib
    read_liberty $views/$partition.lib
}

# SCAN

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc replace_register {inst master_name} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

proc is_register {inst} {
    global scan_twin
    set name [[$inst getMaster] getName]
    expr {[dict exists $scan_twin $name] || $name in [dict values $scan_twin]}
}

# QUERIES

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc sort_by_name {insts} {
    set pairs [lmap inst $insts { list [$inst getName] $inst }]
    lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }
}

proc instances_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    sort_by_name $found
}

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    lsort -dictionary $found
}

proc place_fixed {inst x y} {
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Levels of logic from the given nets to each target instance, without
# passing through a block
proc reach_depth {nets targets} {
    set depth {}
    foreach target $targets { dict set depth $target 999 }
    set seen {}
    set level 0
    while {[llength $nets] && $level < 16} {
        incr level
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[dict exists $depth $inst] && [dict get $depth $inst] > $level} {
                    dict set depth $inst $level
                }
                if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $depth
}

# Registers whose D input each net drives, directly or through buffers
proc next_registers {nets} {
    set found {}
    foreach net $nets {
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# Centre lines of a supply net's TopMetal2 straps
proc strap_ends {net_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ys {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            lappend ys [format %.2f [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]]
        }
    }
    lsort -real -unique $ys
}

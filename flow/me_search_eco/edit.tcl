# EDITS
# Every net whose pins change is noted, so that its wire can be taken up
# and routed anew.
set touched {}
set touched_count 0

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# The netlist names a flat cell's brackets bare, the database escapes them
proc find_object {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} {
        set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "no [string tolower $kind] $name in the database"
    }
    return $found
}

proc new_cell {master name} {
    set found [$::db findMaster $master]
    if {$found eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $found $name]
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

proc rewire {name pin net} {
    set iterm [[find_object Inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc remove_cell {name} {
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend ::removed_cells $name
    odb::dbInst_destroy $inst
}

# A logic cell whose outputs reach no input pin and no port
proc unloaded {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    expr {$outputs > 0}
}

proc unloaded_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[unloaded $inst]} {
            dict set found [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $found
}

# Removes every cell without a load but those named in idle, then the
# drivers that this leaves without a load, until none is left. Returns the
# name and cell of each, in the order removed.
proc sweep_unloaded {idle} {
    set swept {}
    set open {}
    foreach inst [$::block getInsts] {
        lappend open [$inst getName]
    }
    while {[llength $open]} {
        set drivers {}
        foreach name $open {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [dict exists $idle $name] || ![unloaded $inst]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                touch $net
                if {![$iterm isInputSignal]} continue
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [$other getInst] ne $inst} {
                        dict set drivers [[$other getInst] getName] 1
                    }
                }
            }
            lappend swept $name [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
        }
        set open [dict keys $drivers]
    }
    return $swept
}

# Marks every cell of the start untouchable, and every net of the start
# but those that reach a cell of the ECO or lie behind one on its way to the
# registers, and returns the old marks by name. Repair may then buffer the
# start's nets that carry the new logic, but never size or move a cell of
# the start.
proc start_untouchable {cells} {
    set reached {}
    set open {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            dict set reached $net 1
            if {[$iterm isOutputSignal]} {
                lappend open $net
            }
        }
    }
    while {[llength $open]} {
        set net [lindex $open end]
        set open [lrange $open 0 end-1]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
            foreach other [[$iterm getInst] getITerms] {
                set out [$other getNet]
                if {[$other isOutputSignal] && $out ne "NULL" && ![dict exists $reached $out]} {
                    dict set reached $out 1
                    lappend open $out
                }
            }
        }
    }
    set marks {Inst {} Net {}}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        dict set marks Inst [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
    foreach net [$::block getNets] {
        if {[dict exists $reached $net] || [$net getSigType] in {POWER GROUND}} continue
        dict set marks Net [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
    return $marks
}

# Gives back the marks, but for cells and nets that are gone
proc restore_touch {marks} {
    foreach kind {Inst Net} {
        dict for {name flag} [dict get $marks $kind] {
            set object [$::block find$kind $name]
            if {$object ne "NULL"} {
                $object setDoNotTouch $flag
            }
        }
    }
}

# Cells and their connections, to find what a repair changed
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
    return $cells
}

proc touch_changes {before} {
    set after [snapshot]
    foreach name [dict keys $after] {
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        foreach {pin net} [lindex [dict get $after $name] 1] {
            dict set ::touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach {pin net} [lindex [dict get $before $name] 1] {
                dict set ::touched $net 1
            }
        }
    }
}

# Wires of touched nets go, and nets left without pins with them. A net
# that repair may not touch is freed for this alone.
proc clear_touched {} {
    incr ::touched_count [dict size $::touched]
    set cleared 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set mark [$net isDoNotTouch]
        $net setDoNotTouch 0
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
        $net setDoNotTouch $mark
    }
    set ::touched {}
    return $cleared
}

# Only cells of the ECO move: every cell of the start is locked while a
# step that legalizes runs, and takes back its own status after.
proc locked {script} {
    set statuses {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    uplevel 1 $script
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

# A new cell starts at the mean of the placed pins on its nets; cells that
# see only other new cells follow once those have a place.
proc seed_places {cells} {
    set open $cells
    for {set pass 0} {$pass < 20 && [llength $open]} {incr pass} {
        set still {}
        foreach inst $open {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
                    lassign [$other getAvgXY] ok x y
                    if {$ok} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] ok x y
                    if {$ok} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {![llength $xs]} {
                lappend still $inst
                continue
            }
            $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
            $inst setPlacementStatus PLACED
        }
        set open $still
    }
    if {[llength $open]} {
        error "[llength $open] new cells see no placed pin"
    }
}

# Standard cells of a synthesized netlist
proc synthesized_cells {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    regexp -all -line {^\s*sg13g2_\w+\s} $text
}

# Cells added and removed since the start, fill and antenna diodes aside
proc eco_changes {} {
    set added 0
    set kept 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            incr kept
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master in $::fills || $master eq "sg13g2_antennanp"} continue
        incr added
    }
    expr {$added + [dict size $::start_cells] - $kept}
}

set build $::env(BUILD)
set platform $::env(PLATFORM)
set_thread_count $::env(THREADS)

# The router moves wires of nets that it was not asked to route, so it works
# in a scratch session of the patched DEF in which every other net is a
# special net with its wire as special wire. Only the changed nets' wire is
# taken from here into the layout.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $build/3_patch.def

set block [ord::get_db_block]
set started [clock seconds]

# CHANGED NETS
set routed [dict create]
set branches [dict create]
set file [open $build/3_patch.nets]
foreach line [split [read $file] "\n"] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        route {
            dict set routed [lindex $words 1] 1
        }
        branch {
            dict set branches [lindex $words 1] [lrange $words 2 3]
        }
    }
}
close $file

# HELD WIRE
# Each shape of a net's wire becomes a special shape of the given net
proc hold_wire {net owner} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $owner ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# BRANCHES
# The router can neither reach a pin under held wire nor keep a net's upper
# wire while it routes that net on the lower layers. So for this session a
# bias net's wire is held as the wire of a new net, which holds the spare's
# input and a pin on the piece of Metal2 or Metal3 of the old wire nearest
# that input, and the bias net's pins are left without a net. The branch is
# routed from the input to that piece.
proc nearest_piece {net point} {
    lassign $point px py
    set best {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
        set x [expr {min(max($px, $x1 + $half), $x2 - $half)}]
        set y [expr {min(max($py, $y1 + $half), $y2 - $half)}]
        set gap [expr {abs($x - $px) + abs($y - $py)}]
        if {![llength $best] || $gap < [lindex $best 0]} {
            set best [list $gap [$shape getTechLayer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
    }
    return $best
}

set parent [dict create]
set branch_count 0
dict for {name input} $branches {
    lassign $input spare spare_pin
    set net [$block findNet $name]
    set iterm [[$block findInst $spare] findITerm $spare_pin]
    set box [$iterm getBBox]
    set piece [nearest_piece $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {![llength $piece]} {
        error "$name has no wire on Metal2 or Metal3 to branch from"
    }

    set branch [odb::dbNet_create $block "eco_branch_$branch_count"]
    incr branch_count
    dict set parent [$branch getName] $name
    $iterm disconnect
    $iterm connect $branch
    hold_wire $net $branch
    foreach other [$net getITerms] {
        dict set parent "[[$other getInst] getName]/[[$other getMTerm] getName]" $name
        $other disconnect
    }
    $net setSpecial

    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}[lrange $piece 1 end]
    $bpin setPlacementStatus FIRM
    dict set branches $name [list $spare $spare_pin [$branch getName]]
    puts [format "ROUTE branch of %s from %s/%s to %s at (%.3f, %.3f)" $name $spare $spare_pin \
        [[lindex $piece 1] getName] {*}[lmap value [lrange $piece 2 3] { expr {$value / 1000.0} }]]
}

# FREED NETS
# Metal3 is over two thirds full around the change, so nine branches and
# the new gates' nets cannot cross it on the tracks that held wire leaves.
# A signal net whose wire lies wholly on Metal1 to Metal3, and wholly inside
# the change's area, is routed anew with them: its masks are the change's
# own, its pins are those of cells that stay, and the stage takes its whole
# wire from this session. The area is the box of the changed nets' pins,
# grown by the margin. Clock nets and nets with a port stay held.
set margin [expr {round($::env(FREE_MARGIN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set area {}
proc take_box {box} {
    global area
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} {
        set area $corners
        return
    }
    lassign $area x1 y1 x2 y2
    set area [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
        [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
}
set changed [dict keys $routed]
dict for {name input} $branches {
    lappend changed [lindex $input end]
}
foreach name $changed {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        take_box [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        take_box [$bterm getBBox]
    }
}
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
lassign $area x1 y1 x2 y2
puts [format "ROUTE change's area (%.3f, %.3f) (%.3f, %.3f) um" {*}[lmap value $area { expr {$value / 1000.0} }]]

proc free_to_route {net} {
    global area
    lassign $area x1 y1 x2 y2
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layers [lmap box [[$shape getTechVia] getBoxes] { [$box getTechLayer] getName }]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer ni {Metal1 Metal2 Metal3 Via1 Via2}} {
                return 0
            }
        }
        if {[$shape xMin] < $x1 || [$shape yMin] < $y1 || [$shape xMax] > $x2 || [$shape yMax] > $y2} {
            return 0
        }
    }
    return 1
}

set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $parent [$net getName]]} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match clknet* [$net getName]]} continue
    if {![free_to_route $net]} continue
    odb::dbWire_destroy [$net getWire]
    dict set routed [$net getName] 1
    lappend freed [$net getName]
}
puts "ROUTE [llength $freed] nets freed inside the change's area"
set file [open $build/4_route.freed w]
foreach name $freed {
    puts $file $name
}
close $file

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $parent [$net getName]]} continue
    incr held_shapes [hold_wire $net $net]
    $net setSpecial
    incr held_nets
}
puts "ROUTE $held_nets nets held with $held_shapes shapes in [expr {[clock seconds] - $started}] s"

# ROUTE
# Metal1 to Metal3 alone, every layer above held. The global route may end
# with a track or two short at the spare cluster; the detailed route's
# markers judge the result.
set_routing_layers -signal Metal1-Metal3
global_route -allow_congestion -verbose -congestion_report_file $build/reports/4_route.congestion.rpt
detailed_route -output_drc $build/reports/4_route.drc -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1
puts "ROUTE took [expr {[clock seconds] - $started}] s"

# Where a held bias net's wire meets its own pins, the router marks a short
# or a small area between the branch's net and a pin left without a net.
# The owner of each branch net and pin lets the stage set those apart.
set file [open $build/4_route.owners w]
dict for {name owner} $parent {
    puts $file "$name $owner"
}
close $file

# Held wire stays out of the file, whose changed nets alone are taken
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
write_def $build/4_route.def

set file [open $build/4_route.branches w]
dict for {name input} $branches {
    puts $file "$name [lindex $input end]"
}
close $file

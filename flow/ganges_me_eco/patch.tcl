set build $::env(BUILD)
set platform $::env(PLATFORM)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spares closer than this to each other form one cluster
set cluster_gap 40.0

# Masters that pass their input on unchanged, or inverted
set buffer_masters {sg13g2_buf_* sg13g2_dlygate4sd*}
set inverter_masters {sg13g2_inv_*}

# The logic that feeds dual_ok's D pin, the dual-prime valid and not all
# eight bias bits, as one or the other mix of spares gives it. Each row
# names a role, the master that fills it and the source of each input: a
# bias bit, the valid or the output of an earlier role. The last role drives
# the D pin.
set recipes {
    {
        low_n sg13g2_nand4_* {A bias0 B bias1 C bias2 D bias3}
        high_n sg13g2_nand4_* {A bias4 B bias5 C bias6 D bias7}
        on_n sg13g2_o21ai_* {A1 low_n A2 high_n B1 valid}
        on sg13g2_inv_* {A on_n}
    }
    {
        low_n sg13g2_nand4_* {A bias0 B bias1 C bias2 D bias3}
        high_n sg13g2_nand4_* {A bias4 B bias5 C bias6 D bias7}
        off_n sg13g2_or2_* {A low_n B high_n}
        on sg13g2_and2_* {A off_n B valid}
    }
    {
        low sg13g2_and4_* {A bias0 B bias1 C bias2 D bias3}
        high sg13g2_and4_* {A bias4 B bias5 C bias6 D bias7}
        off_n sg13g2_nand2_* {A low B high}
        on sg13g2_and2_* {A off_n B valid}
    }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc layers_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            foreach layer [[$shape getTechVia] getBoxes] {
                lappend layers [[$layer getTechLayer] getName]
            }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

# REGISTERS
set dual_flop [$block findInst {u_mode.dual_ok$_DFF_P_}]
if {$dual_flop eq "NULL"} {
    error "no register u_mode.dual_ok"
}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [$block findInst "u_mode.bias_dp\\\[$bit\\\]\$_DFFE_PP_"]
    if {$flop eq "NULL"} {
        error "no register u_mode.bias_dp\[$bit\]"
    }
    set bias_flop($bit) $flop
    set bias_net($bit) [[$flop findITerm Q] getNet]
}

# CUT POINT
# The register's D pin leaves the net of the dual-prime valid for the gated
# net. That net keeps its wire but for the stub to the D pin, which the
# trim step takes off on Metal1 to Metal3, and gains a branch to the spare
# that takes the valid.
proc low_only {net} {
    expr {![llength [lsearch -all -inline -not -regexp [layers_of $net] {^(Metal[123]|Via[12]|Cont)$}]]}
}

set cut_loads [list [$dual_flop findITerm D]]
set cut_net [[lindex $cut_loads 0] getNet]
if {$cut_net eq "NULL"} {
    error "u_mode.dual_ok has no D net"
}
puts "PATCH cut at [$cut_net getName] before u_mode.dual_ok/D, layers [layers_of $cut_net]"
if {[llength [$cut_net getBTerms]]} {
    error "[$cut_net getName] reaches a port, which the trim step does not take"
}
set valid_pins {}
foreach iterm [$cut_net getITerms] {
    if {$iterm ni $cut_loads} {
        lappend valid_pins $iterm
    }
}

# EQUAL NETS OF EACH BIAS BIT
# Buffers and pairs of inverters pass the bit on, so every pin of those nets
# can take the new load. The tap is the pin nearest the spare.
proc equal_nets {net} {
    set found {}
    set queue [list $net 0]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[matches $master $::buffer_masters]} {
                set flip 0
            } elseif {[matches $master $::inverter_masters]} {
                set flip 1
            } else {
                continue
            }
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL"} {
                lappend queue $next [expr {$inverted ^ $flip}]
            }
        }
    }
    return $found
}

for {set bit 0} {$bit < 8} {incr bit} {
    set bias_pins($bit) {}
    foreach net [equal_nets $bias_net($bit)] {
        foreach iterm [$net getITerms] {
            lappend bias_pins($bit) $iterm
        }
    }
}

proc nearest_pin {pins point} {
    set best NULL
    foreach iterm $pins {
        set gap [distance [centre $iterm] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $iterm
            set best_gap $gap
        }
    }
    return $best
}

# FREE SPARES
# A spare is free while no output drives a load and its inputs are tied.
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set free 0
            }
        } elseif {[$iterm isInputSignal] && ![tied $net]} {
            set free 0
        }
    }
    if {$free} {
        lappend spares $inst
    }
}
if {![llength $spares]} {
    error "no free spare cell"
}

# CLUSTERS
# Spares within the gap of one another join one cluster
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set cluster_of [dict create]
set clusters {}
foreach inst $spares {
    set joined {}
    foreach cluster $clusters {
        foreach other $cluster {
            if {[distance [location $inst] [location $other]] <= $cluster_gap} {
                lappend joined $cluster
                break
            }
        }
    }
    set merged [list $inst]
    set kept {}
    foreach cluster $clusters {
        if {$cluster in $joined} {
            lappend merged {*}$cluster
        } else {
            lappend kept $cluster
        }
    }
    set clusters [concat $kept [list $merged]]
}
puts "PATCH [llength $spares] free spares in [llength $clusters] clusters"

# CHOICE OF CLUSTER AND RECIPE
# A cluster is judged by the new wire it asks for: from its middle to the
# driver of the valid's net and to dual_ok's D pin, and to the nearest pin
# of every bias bit.
proc assign {cluster recipe} {
    set used {}
    set roles {}
    foreach {role pattern inputs} $recipe {
        set found NULL
        foreach inst $cluster {
            if {$inst in $used || ![string match $pattern [[$inst getMaster] getName]]} continue
            set found $inst
            break
        }
        if {$found eq "NULL"} {
            return {}
        }
        lappend used $found
        lappend roles $role $found
    }
    return $roles
}

foreach iterm [$cut_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set dual_pin $iterm
    }
}
set best {}
foreach cluster $clusters {
    set xs [lmap inst $cluster { lindex [location $inst] 0 }]
    set ys [lmap inst $cluster { lindex [location $inst] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set cost [distance [centre $dual_pin] $middle]
    foreach iterm $cut_loads {
        set cost [expr {$cost + [distance [centre $iterm] $middle]}]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set cost [expr {$cost + [distance [centre [nearest_pin $bias_pins($bit) $middle]] $middle]}]
    }
    foreach recipe $recipes {
        set roles [assign $cluster $recipe]
        if {![llength $roles]} continue

        # Every net that the chosen spares leave is routed anew, so a tie
        # net with wire above Metal3 rules the cluster out.
        set low 1
        foreach {role inst} $roles {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![low_only $net]} {
                    set low 0
                }
            }
        }
        if {!$low} break
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $recipe $roles $middle]
        }
        break
    }
}
if {![llength $best]} {
    error "no cluster of free spares holds any recipe"
}
lassign $best cost recipe roles middle
puts [format "PATCH cluster at (%.1f, %.1f) um, %.0f um of new wire estimated" {*}$middle $cost]

# EDITS
# Nets routed whole keep to Metal1 to Metal3, so their old wire must lie
# there too. Each spare input takes the equal net of its bias bit whose pin
# lies nearest, and that net keeps its wire and gains a branch.
set rerouted [dict create]
set branches {}
set report [open $build/reports/3_patch.txt w]

proc reroute {net} {
    set held [lsearch -all -inline -not -regexp [layers_of $net] {^(Metal[123]|Via[12]|Cont)$}]
    if {[llength $held]} {
        error "[$net getName] must be routed anew but has wire on $held"
    }
    dict set ::rerouted [$net getName] 1
}

proc free_input {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        reroute $net
    }
}

foreach {role inst} $roles {
    set output [output_iterm $inst]
    set net_name "u_mode.eco_dual_$role"
    set net [odb::dbNet_create $block $net_name]
    set driven($role) $net
    if {[$output getNet] ne "NULL"} {
        free_input $output
    }
    $output connect $net
    dict set rerouted $net_name 1
    puts $report "spare [$inst getName] [[$inst getMaster] getName] $role"
}

foreach {role pattern inputs} $recipe {
    set inst [dict get $roles $role]
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        free_input $iterm
        if {$source eq "valid"} {
            set tap [nearest_pin $valid_pins [location $inst]]
            $iterm connect $cut_net
            lappend branches $cut_net $iterm $tap
            puts $report [format "tap valid %s %s/%s to %s/%s, %.1f um" [$cut_net getName] \
                [[$tap getInst] getName] [[$tap getMTerm] getName] [$inst getName] $pin \
                [distance [centre $tap] [centre $iterm]]]
        } elseif {[regexp {^bias(\d)$} $source all bit]} {
            set tap [nearest_pin $bias_pins($bit) [location $inst]]
            $iterm connect [$tap getNet]
            lappend branches [$tap getNet] $iterm $tap
            puts $report [format "tap bias_dp\[%d\] %s %s/%s to %s/%s, %.1f um" $bit [[$tap getNet] getName] \
                [[$tap getInst] getName] [[$tap getMTerm] getName] [$inst getName] $pin \
                [distance [centre $tap] [centre $iterm]]]
        } else {
            $iterm connect $driven($source)
        }
    }
}

set gated $driven([lindex $roles end-1])
foreach iterm $cut_loads {
    $iterm disconnect
    $iterm connect $gated
    puts $report "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$cut_net getName] to [$gated getName]"
}

# The trim step cuts each moved pin out of the old wire and keeps what
# joins the pins that stay: each given by its box and layer
proc pin_line {word net iterm} {
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    format "%s %s %s/%s %s %d %d %d %d" $word [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set trims {}
foreach iterm $cut_loads {
    lappend trims [pin_line trim $cut_net $iterm]
}
foreach iterm $valid_pins {
    lappend trims [pin_line keep $cut_net $iterm]
}

# Nets routed anew lose their wire here, and the list tells the router
# which nets to route whole and which to branch
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "routed [$net getName] [llength [$net getITerms]] pins"
}
set list [open $build/3_patch.nets w]
foreach name [dict keys $rerouted] {
    puts $list "route [[$block findNet $name] getName]"
}
foreach line $trims {
    puts $list $line
    puts $report $line
}
foreach {net iterm tap} $branches {
    puts $list "branch [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$tap getInst] getName] [[$tap getMTerm] getName]"
    puts $report "branched [$net getName] layers [layers_of $net]"
}
close $list
close $report

write_def $build/3_patch.cut.def
puts "PATCH [exec cat $build/reports/3_patch.txt]"

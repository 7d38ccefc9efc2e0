source flow/common.tcl
source flow/ganges_me/stage.tcl
source flow/spares.tcl

set ::clock_tree_built 1
read_timing {slow fast}
read_top_stage 4_cts
set_propagated_clock [all_clocks]
set_dont_use $kept_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set started [clock seconds]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "me_search"} {
        lappend partitions $inst
    }
}

# PARTITION KEEP-OUT ON TOPMETAL1
# The floorplan keeps Metal1 to Metal5 off the partitions. Their abstract
# leaves narrow strips of TopMetal1 open along its west and east edges, so
# TopMetal1 is closed over the whole partition here, clear of the pins along
# its north and south edges.
set pin_clearance 2.0
foreach partition $partitions {
    set box [$partition getBBox]
    odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$box xMin] [expr {[$box yMin] + round($pin_clearance * $dbu)}] \
        [$box xMax] [expr {[$box yMax] - round($pin_clearance * $dbu)}]
}

# PARTITION ANTENNA DIODES
# The partition's abstract has no antenna values, so a long net across its
# edge can break the rule in the GDS while the router's check passes. Every
# partition input gets a diode beside its pin, and every gate that a
# partition drives gets one beside its input. Nets that run straight between
# a port and a partition pin on the south edge are short and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc add_diode {net x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_diode_$::diode_count"]
    incr ::diode_count
    $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set row_above 6.5
foreach partition $partitions {
    set top [expr {[[$partition getBBox] yMax] / double($dbu)}]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {[$iterm isInputSignal]} {
            add_diode $net $pin_x [expr {$top + $row_above}]
            continue
        }
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} continue
            set sink_box [$inst getBBox]
            add_diode $net [expr {[$sink_box xMax] / double($dbu)}] [expr {[$sink_box yMin] / double($dbu)}]
        }
    }
}
puts "ROUTE $diode_count diodes at the partitions' pins and loads"
global_connect
detailed_placement
check_placement

# PORT BUFFERS STAY
# The rows under the partitions are a few sites high and fill up near the
# channels, where legalization once moved the scan-out port buffers of
# partition 1 by 0.8 mm and repair then strung 25 buffers along the way.
# Port buffers stand beside their pins from placement on, so they are held.
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "ROUTE $held port buffers held in place"

# GLOBAL ROUTE
# The stripe carries all west-east traffic on Metal3 and Metal5 under the
# SRAMs' pin rows. With capacity held back on Metal2 to Metal5, as suits a
# dense partition, the global route overflowed there by 22,000 tracks, so
# the top routes on every track.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.0
tee -file $build/reports/5_1_global_route.txt [list \
    global_route -verbose -congestion_report_file $build/reports/5_1_global_route.congestion.rpt]
estimate_parasitics -global_routing
report_corners 5_1_global_route

# Setup and hold again on the routes' wires. The extracted wires of
# detailed routing took up to 0.1 ns of hold from the long input runs, and
# flat timing, whose mean clock arrival takes in the partitions' earlier
# registers, reads the top's input ports about 0.12 ns earlier at the fast
# corner than the top's own timing does, so hold keeps 0.3 ns.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.3
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antenna repair on the global routes, with a margin below the ratios
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
estimate_parasitics -global_routing
report_corners 5_1_global_route_repaired
puts "ROUTE global route and repair took [expr {[clock seconds] - $started}] s"
write_db $build/5_1_grt.odb

# DETAILED ROUTE
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
set routed [clock seconds]
detailed_route -output_drc $build/reports/5_route.drc -verbose 1
puts "ROUTE detailed route took [expr {[clock seconds] - $routed}] s"
set_thread_count $::env(THREADS)

write_db $build/5_route.odb
write_def $build/5_route.def

# SLEW AND SETUP ON THE ROUTES
# Extracted stripe wires can still take a slew past the flow's 0.6 ns
# bound, and detours of the routes can cost a long path its setup. Each
# round buffers and repairs on the routes and routes only what changed.
# Port buffers that drive a net over the bound get the strongest buffer
# instead, and from the third round any buffer does, since repair on the
# global routes no longer sees the few misses that detours of the detailed
# routes leave. Output port buffers placed far from their pins are left as they
# are by repair_design, and the held input port buffers of the south edge
# would take new buffers that find no room in the rows beside them.
proc upsize_port_drivers {{any 0}} {
    set block [ord::get_db_block]
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
        if {[string first / $name] < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} continue
            set net [$bterm getNet]
        } else {
            set inst [$block findInst [string range $name 0 [string last / $name]-1]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $name [string last / $name]+1 end]]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [[$driver getMaster] getName] eq "sg13g2_buf_16"} continue
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
            if {[llength [$net getBTerms]]} {
                set master sg13g2_buf_16
            } elseif {[$driver getPlacementStatus] eq "FIRM" || $any} {
                # A held buffer may move again to make room for its larger size
                set master sg13g2_buf_8
                if {[[$driver getMaster] getName] eq $master} continue
                $driver setPlacementStatus PLACED
            } else {
                continue
            }
            replace_cell [$driver getName] $master
            puts "ROUTE $name driven by [$driver getName], now $master"
        }
    }
}

extract_corners 5_route
set slow [sta::find_scene slow]
for {set round 1} {$round <= 4} {incr round} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup [expr {1e9 * [sta::worst_slack_scene $slow max]}]
    puts [format "ROUTE round %d: %d slew or capacitance violations, setup %.3f ns" $round $electrical $setup]
    report_check_types -max_slew -max_capacitance -violators > $build/reports/5_route.electrical_$round.txt
    if {$electrical == 0 && $setup >= 0} break
    global_route -start_incremental
    upsize_port_drivers [expr {$round >= 3}]
    repair_design -slew_margin 10 -cap_margin 10
    upsize_port_drivers
    # Setup is repaired in every round, since the round's own slew repair can
    # cost it: on the memory test's top the fourth round took a scan input
    # path from +0.063 to -0.483 ns with no timing repair after it.
    repair_timing -setup -setup_margin 0.05
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_route.drc -verbose 1
    write_db $build/5_route.odb
    write_def $build/5_route.def
    extract_corners 5_route
}

# LAST REPAIRS ON THE ROUTES
# South port chains, and regions over fences (flow/ganges_me/5_route_eco.tcl)
source flow/ganges_me/5_route_eco.tcl
set partition_box [[lindex $partitions 0] getBBox]
set stripe_y 1e9
set foot_y -1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$partition_box yMax]} {
        set stripe_y [expr {min($stripe_y, [$box yMin] / double($dbu))}]
    } elseif {[$box yMax] <= [$partition_box yMin]} {
        set foot_y [expr {max($foot_y, [$box yMin] / double($dbu))}]
    }
}
global_route -start_incremental
set eco_nets [concat [repair_port_chains $stripe_y $foot_y [$partition_box yMin]] [clip_regions]]
set eco_routed 0
foreach net [lsort -unique $eco_nets] {
    if {[$block findNet [$net getName]] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr eco_routed
}
global_route -end_incremental
if {$eco_routed} {
    detailed_route -output_drc $build/reports/5_route.drc -verbose 1
    write_db $build/5_route.odb
    write_def $build/5_route.def
    extract_corners 5_route
}
puts "ROUTE ECO $eco_routed nets routed again"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ROUTE after the last repairs: %d slew or capacitance violations, setup %.3f ns" \
    $electrical [expr {1e9 * [sta::worst_slack_scene $slow max]}]]

# ANTENNAS ON KEPT NETS
# Input port nets are kept from antenna repair, and a small gate at the end
# of a long Metal5 wire from a pin can break the ratio once the routes are
# done. Each such net gets a diode beside that gate, and only the changed
# nets are routed again. Diodes put in ahead of routing, by every delay cell
# or repair buffer on a port net (56 to 292 of them), left the routed slew
# repair diverging.
check_antennas -report_file $build/reports/5_route.antenna_before.txt
set handle [open $build/reports/5_route.antenna_before.txt]
set gates {}
set net_name ""
set pin_name ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line all name]} {
        set net_name $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line all name]} {
        set pin_name $name
    } elseif {[string match *VIOLATED* $line]} {
        dict set gates $net_name $pin_name
    }
}
close $handle
dict for {net_name pin_name} $gates {
    if {[$block findNet $net_name] eq "NULL" || [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]] eq "NULL"} {
        error "antenna violation on $net_name at $pin_name, found in no net or cell"
    }
}
set route_diodes 0
dict for {net_name pin_name} $gates {
    set net [$block findNet $net_name]
    set inst [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]]
    set diode [odb::dbInst_create $block $diode_master "route_diode_$route_diodes"]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr route_diodes
}
puts "ROUTE $route_diodes diodes on nets that broke the antenna ratio"
if {$route_diodes > 0} {
    global_connect
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_route.drc -verbose 1
    write_db $build/5_route.odb
    write_def $build/5_route.def
    extract_corners 5_route
}

# REPORTS
check_antennas -report_file $build/reports/5_route.antenna.txt
report_stage 5_route
report_spares 5_route $build/reports/4_cts.spares.txt
report_corners 5_route
report_clocks 5_route

source flow/common.tcl

set stage $::env(STAGE)
set saif $::env(SAIF)
set scope $::env(SAIF_SCOPE)
set report_file $build/reports/power_$stage.txt
if {[info exists ::env(POWER_REPORT)]} {
    set report_file $::env(POWER_REPORT)
}

# STAGE AND TYPICAL CORNER
read_timing typ
read_stage $stage

# PARASITICS
# Extracted parasitics when a SPEF is given, else the best estimate that the
# stage holds: its wires, its global routes, or the placement.
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]] > 0} {
        set guided 1
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rc_rules
    set parasitics "extracted from the routed wires"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ACTIVITY
# The SAIF names RTL signals. The tool's reader takes the ports. Here the
# pins of cells that the RTL instantiates (SRAMs, clock gates) are matched
# by instance and pin name, each register and named wire that synthesis
# kept by its flat name on the pin that drives its net, and each flop left
# over by its register's name. The logic between them takes activity by
# propagation.
read_saif -scope $scope $saif

proc read_signals {file scope} {
    set channel [open $file]
    set path {}
    set kinds {}
    set duration 0
    set signals [dict create]
    set depth [llength [split $scope /]]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION\s+(\d+)} $line all value]} {
            set duration $value
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line all instance]} {
            lappend path [string map {\\ {}} $instance]
            lappend kinds instance
        } elseif {$line eq "(NET"} {
            lappend kinds net
        } elseif {$line eq ")"} {
            if {[lindex $kinds end] eq "instance"} {
                set path [lrange $path 0 end-1]
            }
            set kinds [lrange $kinds 0 end-1]
        } elseif {[regexp {^\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line all signal high toggles]} {
            if {[join [lrange $path 0 $depth-1] /] ne $scope} continue
            set name [join [concat [lrange $path $depth end] [list [string map {\\ {}} $signal]]] .]
            dict set signals $name [list $high $toggles]
        }
    }
    close $channel
    list $duration $signals
}

lassign [read_signals $saif $scope] duration signals
set timescale_ns 0.001
set window_ns [expr {$duration * $timescale_ns}]

set block [ord::get_db_block]
set matched_cell_pins 0
set matched_nets 0
set matched_flops 0
set annotated {}
proc annotate {iterm values} {
    lassign $values high toggles
    set pin [sta::db_to_sta_pin $iterm]
    set_power_activity -pins $pin -density [expr {$toggles / $::window_ns}] \
        -duty [expr {double($high) / ($::window_ns / $::timescale_ns)}]
    dict set ::annotated $iterm 1
}

foreach inst [$block getInsts] {
    set prefix [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set key $prefix.[[$iterm getMTerm] getName]
        if {![dict exists $signals $key]} continue
        annotate $iterm [dict get $signals $key]
        incr matched_cell_pins
    }
}
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $signals $name]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $annotated $iterm]} {
            annotate $iterm [dict get $signals $name]
            incr matched_nets
        }
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\$_[A-Z_0-9]+$} [string map {\\ {}} [$inst getName]] all register]} continue
    if {![dict exists $signals $register]} continue
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL" || [dict exists $annotated $iterm]} continue
    annotate $iterm [dict get $signals $register]
    incr matched_flops
}

# REPORT
set file [open $report_file w]
puts $file "stage $stage of $level, parasitics $parasitics"
puts $file "activity $saif, scope $scope, window [format %.1f $window_ns] ns"
puts $file "clock periods [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]"
puts $file "pins annotated by cell pin name $matched_cell_pins, by net name $matched_nets, flop outputs by register name $matched_flops"
puts $file ""
close $file
report_power -digits 4 >> $report_file
report_activity_annotation >> $report_file

# GROUPS
# design_power gives internal, switching, leakage and total for the whole
# design and then for each group in the order of report_power.
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set file [open $report_file a]
puts $file ""
puts $file [format "%-16s %10s" group mW]
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
    puts $file [format "%-16s %10.3f" $group [expr {[lindex $power [expr {$index * 4 + 3}]] * 1e3}]]
}

# CLASSES
# Each instance's total power, summed by what the instance is.
set classes {sram partition flop clock_gate clock_tree repair_buffer other}
foreach class $classes {
    set class_power($class) 0.0
    set class_count($class) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[string match RM_IHPSG13_* $cell]} {
        set class sram
    } elseif {[$master isBlock]} {
        set class partition
    } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
        set class clock_gate
    } elseif {[regexp {^sg13g2_(s?dfr|dfr|dll|dlh|sdfb)} $cell]} {
        set class flop
    } elseif {[regexp {^(clkbuf|clkload)} $name]} {
        set class clock_tree
    } elseif {[regexp {^(rebuffer|split|hold|input|output|fanout|load_slew|wire|max_length|max_cap|gain)} $name]} {
        set class repair_buffer
    } else {
        set class other
    }
    set values [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    set class_power($class) [expr {$class_power($class) + [lindex $values 3]}]
    incr class_count($class)
}
set sum 0.0
puts $file ""
puts $file [format "%-16s %10s %8s" class mW instances]
foreach class $classes {
    puts $file [format "%-16s %10.3f %8d" $class [expr {$class_power($class) * 1e3}] $class_count($class)]
    set sum [expr {$sum + $class_power($class)}]
}
puts $file [format "%-16s %10.3f" sum [expr {$sum * 1e3}]]
close $file
puts [exec cat $report_file]

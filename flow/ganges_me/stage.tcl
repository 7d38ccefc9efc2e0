proc read_top_constraints {} {
    read_sdc $::env(SDC)
    source flow/ganges_me/flow.sdc
}

proc read_top_stage {stage} {
    read_db $::build/$stage.odb
    read_top_constraints
    read_wire_values
    set_layers
}

# Cells that only the flow's own steps may place
set kept_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# Setup and hold at each corner, for the stage's timing report
proc report_corners {stage} {
    set file [open $::build/reports/$stage.corners.txt w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set scene [sta::find_scene $corner]
        set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
        puts $file [format "%-5s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner $setup $tns $hold]
    }
    close $file
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $::build/reports/$stage.hold.txt
    report_checks -path_delay min -scenes fast -digits 3 >> $::build/reports/$stage.hold.txt
    puts "[string toupper $stage] [exec cat $::build/reports/$stage.corners.txt]"
}

# Rising-edge latency at a clock pin, early and late
proc clock_latency {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text all early late]} {
        return {}
    }
    list $early $late
}

# Mean latency of a clock's registers, midway between early and late
proc mean_latency {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set times [clock_latency $pin $corner $clock]
        if {[llength $times]} {
            set total [expr {$total + [lindex $times 0] + [lindex $times 1]}]
            incr count 2
        }
    }
    expr {$total / $count}
}

# Latency and skew of the tree, the partitions' own latency included, and
# where each partition's and SRAM's clock pin stands against the mean of
# the registers
proc report_clocks {stage} {
    set registers {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend registers $pin
        }
    }
    set file [open $::build/reports/$stage.clock.txt w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $file "CORNER $corner"
        foreach command [list \
            "report_clock_latency -include_internal_latency -scenes $corner -digits 3" \
            "report_clock_skew -include_internal_latency -scenes $corner -digits 3" \
            "report_clock_skew -hold -include_internal_latency -scenes $corner -digits 3"] {
            with_output_to_variable text $command
            puts $file $text
        }
        set latencies {}
        foreach pin $registers {
            set times [clock_latency $pin $corner]
            if {[llength $times]} {
                lappend latencies [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        puts $file [format "registers of clk: %d, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            [llength $latencies] $low $high $mean [expr {$high - $low}]]
        foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name == me_search" *] -filter "name == clk"] \
            [get_pins *.u_sram/A_CLK]] {
            lassign [clock_latency $pin $corner] early late
            puts $file [format "%-36s rise early %.3f late %.3f, %+.3f ns from the registers' mean" \
                [get_full_name $pin] $early $late [expr {($early + $late) / 2 - $mean}]]
        }
    }
    close $file
}

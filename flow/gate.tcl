# FINAL GATE
# The last stage of a level stops the flow on an unconstrained endpoint, an
# illegal placement, an open supply, an unrouted net, a router violation, a
# slew or capacitance violation or negative slack, unless signoff/pending
# lists that check for the level.
proc pending_lists {check} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set file [open signoff/pending]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        # A miss of the flow's own bounds, which sign-off does not judge,
        # stands as LEVEL_flow_CHECK, a key of the project's own
        if {[lindex [string trim $line] 0] eq "${::level}_flow_$check"} {
            return 1
        }
        set parts [split [lindex [string trim $line] 0] ":"]
        if {[llength $parts] >= 2 && [string match [lindex $parts 0] $::level]
                && [string match [lindex $parts 1] $check]} {
            return 1
        }
    }
    return 0
}

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

proc final_gate {violations} {
    set faults {}
    with_output_to_variable setup_text {
        check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    set setup_warnings [lsearch -all -inline -regexp [split $setup_text "\n"] {^(Warning|Error)}]
    if {[llength $setup_warnings] > 0 && ![pending_lists constrained]} {
        lappend faults "check_setup: [join $setup_warnings { }]"
    }
    if {[catch {check_placement} message] && ![pending_lists placement]} {
        lappend faults "placement: $message"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message] && ![pending_lists grid]} {
            lappend faults "supply $net: $message"
        }
    }
    set open [unrouted_nets]
    if {$open > 0 && ![pending_lists routing]} {
        lappend faults "$open unrouted nets"
    }
    if {$violations > 0 && ![pending_lists routing]} {
        lappend faults "$violations router violations"
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$electrical > 0 && ![pending_lists electrical]} {
        lappend faults "$electrical slew or capacitance violations"
    }
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    if {($setup < 0 || $hold < 0) && ![pending_lists slack]} {
        lappend faults [format "negative slack, setup %.3f ns, hold %.3f ns" $setup $hold]
    }
    set report [open $::build/reports/final_gate.txt w]
    puts $report [format "setup %.3f hold %.3f unrouted %d router_violations %d" $setup $hold $open $violations]
    foreach fault $faults {
        puts $report $fault
    }
    close $report
    if {[llength $faults] > 0} {
        error "final gate: [join $faults {; }]"
    }
    puts "FINAL GATE PASS"
}

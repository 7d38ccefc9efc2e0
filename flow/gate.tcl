# FINAL GATE
# The last stage of a level stops the flow on an unconstrained endpoint, an
# illegal placement, an open supply, an unrouted net, a router violation, a
# slew or capacitance violation or negative slack, unless signoff/pending
# lists that check for the level. Capacitance limits are the Liberty's and
# are never pending here.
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

# The reason of the pending row LEVEL_flow_CHECK, or nothing
proc pending_reason {check} {
    if {![file exists signoff/pending]} {
        return ""
    }
    set file [open signoff/pending]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        set line [string trim $line]
        if {[lindex $line 0] eq "${::level}_flow_$check"} {
            return [string trim [string range $line [string length "${::level}_flow_$check"] end]]
        }
    }
    return ""
}

# NETS OVER THE FLOW'S SLEW BOUND
# The worst slew of each net that has a pin in the violator report, to two
# places as the report gives them. A line that does not parse, or a count
# that differs from the timer's, stops the gate.
proc slew_nets {} {
    with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
    set block [ord::get_db_block]
    set nets [dict create]
    set pins 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line in {"" "max slew"} || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line all pin slew]} {
            error "final gate: slew report line not understood: $line"
        }
        set split [string last "/" $pin]
        if {$split < 0} {
            set bterm [$block findBTerm $pin]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net eq "NULL"} {
            error "final gate: no net found for slew violator $pin"
        }
        set name [$net getName]
        set slew [format %.2f $slew]
        if {![dict exists $nets $name] || $slew > [dict get $nets $name]} {
            dict set nets $name $slew
        }
        incr pins
    }
    if {$pins != [sta::max_slew_violation_count]} {
        error "final gate: $pins slew violators read from the report, the timer counts [sta::max_slew_violation_count]"
    }
    return $nets
}

# A pending slew miss stands only within the row's own figures, which its
# reason gives as "N ... nets end at A to B ns of slew": at most N nets, none
# over B ns.
proc slew_faults {nets} {
    if {[dict size $nets] == 0} {
        return {}
    }
    set worst [tcl::mathfunc::max {*}[dict values $nets]]
    set text [format "%d nets over the slew bound, worst %.2f ns" [dict size $nets] $worst]
    set reason [pending_reason electrical]
    if {$reason eq ""} {
        return [list $text]
    }
    if {![regexp {^(\d+) [a-z ]*nets end at [0-9.]+ to ([0-9.]+) ns of slew} $reason all count bound]} {
        return [list "$text, and the pending row states no count and bound of its own"]
    }
    if {[dict size $nets] > $count || $worst > $bound} {
        return [list "$text, over the pending row's $count nets at up to $bound ns"]
    }
    puts "FINAL GATE $text, pending within the row's $count nets at up to $bound ns"
    return {}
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
    set slew [slew_nets]
    foreach fault [slew_faults $slew] {
        lappend faults $fault
    }
    set capacitance [sta::max_capacitance_violation_count]
    if {$capacitance > 0} {
        lappend faults "$capacitance capacitance violations"
    }
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    if {($setup < 0 || $hold < 0) && ![pending_lists slack]} {
        lappend faults [format "negative slack, setup %.3f ns, hold %.3f ns" $setup $hold]
    }
    set report [open $::build/reports/final_gate.txt w]
    puts $report [format "setup %.3f hold %.3f unrouted %d router_violations %d slew_nets %d capacitance %d" \
        $setup $hold $open $violations [dict size $slew] $capacitance]
    dict for {name value} $slew {
        puts $report "slew $name $value"
    }
    foreach fault $faults {
        puts $report $fault
    }
    close $report
    if {[llength $faults] > 0} {
        error "final gate: [join $faults {; }]"
    }
    puts "FINAL GATE PASS"
}

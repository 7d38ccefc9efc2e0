set build build/ganges_me
set platform $::env(PLATFORM)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# NETLISTS AND PARASITICS
# Sign-off's extracted layout of a level is taken where it exists, else the
# flow's final netlist with the router's own extraction. TOP_NETLIST,
# TOP_SPEF, PARTITION_NETLIST and PARTITION_SPEF name others.
proc level_files {level prefix corner} {
    set signoff build/signoff/$level
    if {[file exists $signoff/parasitics/$corner.spef]} {
        set files [list $signoff/layout/final.v $signoff/parasitics/$corner.spef]
    } else {
        set files [list build/$level/6_final.v build/$level/6_final.spef]
    }
    if {[info exists ::env(${prefix}_NETLIST)]} {
        lset files 0 $::env(${prefix}_NETLIST)
    }
    if {[info exists ::env(${prefix}_SPEF)]} {
        lset files 1 $::env(${prefix}_SPEF)
    }
    return $files
}

# Each mode keeps its case analysis here, as at sign-off, so the flow's
# scan-free reading of the functional constraints is turned off.
unset -nocomplain ::env(SDC_SCAN_FREE)
set modes {func shift}
set corners {slow fast}

# ALL MODES AND CORNERS
# Run without FLAT_MODE, the script times each mode and corner in a session
# of its own, with one corner loaded as at sign-off, and gathers the results.
if {![info exists ::env(FLAT_MODE)]} {
    file mkdir $build/reports
    set report [open $build/reports/flat_timing.txt w]
    foreach corner $corners {
        foreach level {ganges_me me_search} prefix {TOP PARTITION} {
            foreach file [level_files $level $prefix $corner] {
                if {![file exists $file]} {
                    error "flat timing needs $file"
                }
            }
            puts $report "$corner $level [level_files $level $prefix $corner]"
        }
    }
    puts $report [format "%-6s %-5s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
    set missed {}
    set arrivals {}
    foreach mode $modes {
        foreach corner $corners {
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set output [exec [info nameofexecutable] -exit [info script] 2>@1]
            if {![regexp -line {^FLAT (.*)$} $output all figures]} {
                error "flat timing of $mode at $corner gave no result"
            }
            puts $report [format "%-6s %-5s %10.3f %10.3f %10.3f %10.3f" $mode $corner {*}$figures]
            puts "FLAT $mode $corner $figures"
            lassign $figures setup_wns setup_tns hold_wns hold_tns
            foreach line [split $output "\n"] {
                if {[string match "CLOCK *" $line]} {
                    lappend arrivals [format "%-6s %-5s %s" $mode $corner [string range $line 6 end]]
                }
            }
            if {$setup_wns < 0 || $hold_wns < 0} {
                lappend missed "$mode $corner"
            }
        }
    }
    puts $report ""
    puts $report "Clock arrival at register clock pins, latest at slow and earliest at fast (ns)"
    puts $report [format "%-6s %-5s %-10s %8s %8s %8s" mode corner group registers min max]
    foreach line $arrivals {
        puts $report $line
    }
    close $report
    puts [exec cat $build/reports/flat_timing.txt]
    if {[llength $missed] > 0} {
        puts "FLAT TIMING FAIL: negative slack in [join $missed {, }]"
        exit 1
    }
    puts "FLAT TIMING PASS"
    exit 0
}

# ONE MODE AND CORNER
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
lassign [level_files ganges_me TOP $corner] top_netlist top_spef
lassign [level_files me_search PARTITION $corner] partition_netlist partition_spef
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier ganges_me

# Each partition instance takes the partition's parasitics under its own
# name. Linking gives every instance but the first a module of its own
# (me_search_u_search1 and so on).
read_spef $top_spef
set partitions [get_cells -filter "ref_name =~ me_search*" *]
if {[llength $partitions] != 4} {
    error "expected four partition instances, found [llength $partitions]"
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
}

set ::clock_tree_built 1
read_sdc constraints/ganges_me.$mode.sdc
set_propagated_clock [all_clocks]

report_parasitic_annotation > $build/reports/flat_timing_${mode}_${corner}_annotation.txt
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
set paths $build/reports/flat_timing_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 10 -format end > $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay max -digits 3 >> $paths
report_checks -path_delay min -digits 3 >> $paths
puts "FLAT $setup $setup_tns $hold $hold_tns"

# CLOCK ARRIVALS
# Register clock pins of the top and of each partition instance, for skew
# and insertion delay across the boundary
if {$mode eq "func"} {
    set which [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set group top
        regexp {^(u_search[0-9])/} [get_full_name $pin] all group
        dict lappend groups $group [get_property $pin $which]
    }
    set every {}
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        lappend every {*}$values
        puts [format "CLOCK %-10s %8d %8.3f %8.3f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "CLOCK %-10s %8d %8.3f %8.3f" all [llength $every] \
        [tcl::mathfunc::min {*}$every] [tcl::mathfunc::max {*}$every]]
}

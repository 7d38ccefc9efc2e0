# MEMORY TEST PATHS
source flow/common.tcl
if {$level eq "ganges_me"} {
    source flow/ganges_me/stage.tcl
}

set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set ::clock_tree_built 1
read_timing $corner
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write side at the SRAMs' test pins, read side at the compare registers
# behind the flops that capture A_DOUT
set block [ord::get_db_block]
set write_pins {}
set read_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match A_BIST_* $pin] && $pin ne "A_BIST_CLK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend write_pins "[$inst getName]/$pin"
            }
        }
    } elseif {[string match *u_check* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend read_pins "[$inst getName]/D"
    }
}
if {![llength $write_pins] || ![llength $read_pins]} {
    error "no test pins ([llength $write_pins]) or compare registers ([llength $read_pins]) found"
}

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-5s %-5s %9s %9s  %s" level corner side endpoints slack worst]
foreach side {write read} pins [list $write_pins $read_pins] {
    set ends [find_timing_paths -to [get_pins $pins] -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no timed $side path of the memory test at $corner"
    }
    set worst [lindex $ends 0]
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst endpoint]]
    puts $report [format "%-6s %-5s %-5s %9d %9.3f  %s -> %s" $level $corner $side [llength $pins] \
        [expr {1e9 * [$worst slack]}] $start $end]
}
close $report
puts [exec cat $::env(REPORT)]

source flow/common.tcl
source flow/ganges_me/stage.tcl

# One mode of the start or the final layout at the slow and fast corners,
# with the mode's own constraints as at sign-off. The first mode of a
# layout extracts it, the other reads that extraction.
set stage $::env(STAGE)
set mode $::env(MODE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)

set ::loaded_corners {slow fast}
define_corners {*}$::loaded_corners
foreach corner $::loaded_corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $sram_liberty/${macro}_[dict get $corner_macros $corner].lib
    }
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/me_search_$corner.lib
}
read_def $::env(DEF)

unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc constraints/ganges_me.$mode.sdc
set_propagated_clock [all_clocks]
read_wire_values

if {$::env(EXTRACT)} {
    extract_corners $stage
} else {
    foreach corner $::loaded_corners {
        read_spef -corner $corner $build/$stage.$corner.spef
    }
}

# REPORTS
report_corners ${stage}_$mode

# Paths through the spares that the patch connected
set patch $build/reports/3_patch.txt
if {$stage eq "6_final" && [file exists $patch]} {
    set outputs {}
    foreach line [split [exec cat $patch] "\n"] {
        if {[lindex $line 0] eq "spare"} {
            lappend outputs [get_pins -of_objects [get_cells [lindex $line 1]] -filter "direction == output"]
        }
    }
    set file $build/reports/${stage}_$mode.spares.txt
    report_checks -path_delay max -through [lindex $outputs end] -format full_clock_expanded -digits 3 > $file
    report_checks -path_delay min -through [lindex $outputs end] -digits 3 >> $file
    foreach pin $outputs {
        set slack [get_property [get_pins $pin] slack_max]
        puts [format "TIMING %s %s worst setup slack through %s: %.3f ns" $stage $mode [get_full_name $pin] $slack]
    }
}

source flow/common.tcl
source flow/ganges_me/stage.tcl

# One corner per session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses in the chip.
set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_timing $corner
read_db $build/6_final.odb

# CONSTRAINTS
# The top's SDC drives every input from the slow library's buffer, which
# would count into every arc of the view, so the view reads a copy without
# its set_driving_cell lines.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set sdc $views/ganges_me_$corner.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $file
set ::env(SDC) $sdc

set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $build/6_final.$corner.spef

# VIEWS
write_timing_model -library_name ganges_me_$corner $views/ganges_me_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/ganges_me.lef
}

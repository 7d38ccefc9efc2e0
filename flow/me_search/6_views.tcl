source flow/common.tcl

# One corner per session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_timing $corner
read_db $build/$::env(VIEW_STAGE).odb

# The tree stands, so the views carry its latency. Their constraints leave
# out the driving cells, which would count the slow library's buffer into
# every arc.
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC)
read_wire_values
read_spef $build/6_final.$corner.spef

write_timing_model -library_name me_search_$corner $views/me_search_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/me_search.lef
    file copy -force $build/6_final.gds $views/me_search.gds
}

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM)
set corner slow_1p08V_125C
file mkdir $build/reports

# LIBRARIES
# The slow standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/${macro}_$corner.lib
}
foreach block $::env(BLOCK_LIBS) {
    read_liberty $block
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

set_thread_count $::env(SYNTH_THREADS)

# CELLS
# Delay cells are left to hold repair in layout.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# REGISTERS
# Every register of the source keeps its name and stored value, so that
# the register-level checks of sign-off and equivalence can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(RESETS)

# SOURCES
set options [list -top $level -include rtl]
foreach block $::env(BLOCKS) {
    if {![llength $::env(BLOCK_LIBS)]} {
        lappend options -blackbox $block
    }
}
read_rtl {*}$options {*}$::env(RTL)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# Clock gates are instantiated by their wrapper, and one whose enable is
# tied would otherwise be swept.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
file delete -force $build/stages
synthesize -stages $build/stages
write_netlist $build/1_synth.v

# REPORTS
report_results > $build/reports/1_synth_results.txt
report_cell_usage > $build/reports/1_synth_cells.txt
report_design_area > $build/reports/1_synth_area.txt
report_estimate > $build/reports/1_synth_estimate.txt
report_checks -path_count 20 > $build/reports/1_synth_paths.txt
report_self_check > $build/reports/1_synth_self_check.txt

source flow/ganges_me/settings.tcl

# LIBRARIES AND NETLIST

read_top_views slow
read_verilog $netlist
link_design ganges_me
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE

# The outline follows from the partition: four in a row with 20 um channels,
# a 2:1 die, and what is left above them is the top's stripe. Partition
# corners sit on the Metal2 and Metal3 track grid, so their pins meet our
# tracks.
set partitions [instances_of_master me_search]
if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set margin 20.16
set bottom_margin 22.68
set channel 20.0
set partition_x {}
set x $margin
foreach partition $partitions {
    lappend partition_x $x
    set x [snap_up [expr {$x + $partition_width + $channel}] $x_pitch]
}
set die_width [snap_up [expr {[lindex $partition_x end] + $partition_width + $margin}] 0.01]
set die_height [expr {$die_width / 2.0}]
if {$die_width > 3742.0 || $die_height > 1871.0} {
    error "die $die_width x $die_height um exceeds 3742 x 1871 um"
}

# Rows start on a multiple of their height, so the bottom margin is six rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $bottom_margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set stripe_bottom [expr {$bottom_margin + $partition_height}]
puts "die $die_width x $die_height um, stripe [format %.2f [expr {$core_top - $stripe_bottom}]] um high"

# TRACKS

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS

foreach partition $partitions x $partition_x {
    place_fixed $partition $x $bottom_margin
}
set channel_west [expr {[lindex $partition_x 1] + $partition_width}]
set channel_east [lindex $partition_x 2]

# SRAMS

# The current buffer is the pair of SRAMs that the west input reaches first.
# Both pairs stand against the north edge with their pins facing south.
set srams [instances_of_master RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $srams] != 4} {
    error "expected four 64x64 SRAMs, found [llength $srams]"
}
set depth [reach_depth [lmap port [ports_matching cur_data*] { [$block findBTerm $port] getNet }] $srams]
set ranked [lsort -integer -index 1 [lmap sram $srams { list $sram [dict get $depth $sram] }]]
set current_buffer [sort_by_name [lmap pair [lrange $ranked 0 1] { lindex $pair 0 }]]
set dual_prime [sort_by_name [lmap pair [lrange $ranked 2 3] { lindex $pair 0 }]]
foreach pair $ranked {
    puts "SRAM [[lindex $pair 0] getName] reached from cur_data at depth [lindex $pair 1]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_gap 10.0
set sram_y [snap_down [expr {$core_top - $sram_height}] 0.01]
set x $margin
foreach sram $current_buffer {
    place_fixed $sram $x $sram_y
    set x [expr {$x + $sram_width + $sram_gap}]
}
set north_gap_west [expr {$x - $sram_gap}]
set x [expr {$die_width - $margin - $sram_width}]
foreach sram [lreverse $dual_prime] {
    place_fixed $sram $x $sram_y
    set x [expr {$x - $sram_width - $sram_gap}]
}
set north_gap_east [expr {$x + $sram_width + $sram_gap}]

# ROWS

# Rows stay only in the stripe. Pieces left in the partition channels are
# narrower than the minimum width and go too.
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

# PINS

set pin_bottom [expr {$stripe_bottom + $halo}]
set pin_top [expr {$sram_y - $halo}]

# Core clock at the centre of the north edge
place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

# Partition chains leave the die straight below each partition's own pins
foreach partition $partitions index {0 1 2 3} {
    foreach direction {in out} {
        foreach bit {0 1 2 3} {
            set iterm [$partition findITerm scan_$direction\[$bit\]]
            set port scan_$direction\[[expr {4 * $index + $bit}]\]
            set net [$iterm getNet]
            if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] < 0} {
                error "[$partition getName]/scan_$direction\[$bit\] is not wired straight to $port"
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_pin -pin_name $port -layer Metal4 -location [list $x 0] -force_to_die_boundary
        }
    }
}

set west [ports_matching {cur_* ffrow_* thru_in*}]
set east [ports_matching {res_* thru_out*}]
set north [ports_matching {req_* fill_* rst_n}]
set south [concat [ports_matching {ring_* scan_en scan_mode}] \
    [lmap bit {16 17 18 19} { string cat scan_in\[$bit\] }] \
    [lmap bit {16 17 18 19} { string cat scan_out\[$bit\] }]]
set_io_pin_constraint -pin_names $west -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names $east -region right:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names $north -region top:[expr {$north_gap_west + $halo}]-[expr {$north_gap_east - $halo}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$channel_west + 2}]-[expr {$channel_east - 2}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# SCAN FLOPS

# The scan twin has two more pins, so each flop is made anew under its own
# name with the same connections, and its scan enable is wired now.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [lsort [$block getInsts]] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set scan_flop [replace_register $inst [dict get $scan_twin $name]]
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped: $swapped"

# PASS-THROUGH STAGES

# The three stages of the 144-bit bus are found by tracing from thru_in and
# held in fences at a quarter, half and three quarters of the width, so
# each of the four wire segments is a quarter of the die.
set fence_bottom $pin_bottom
set fence_top [expr {$sram_y - $halo}]
set stage_nets [lmap port [ports_matching thru_in*] { [$block findBTerm $port] getNet }]
foreach stage {1 2 3} {
    set registers [next_registers $stage_nets]
    if {[llength $registers] != [llength $stage_nets]} {
        error "pass-through stage $stage has [llength $registers] registers for [llength $stage_nets] bits"
    }
    set area 0.0
    foreach register $registers {
        set master [$register getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set width [snap_up [expr {$area / 0.5 / ($fence_top - $fence_bottom)}] $x_pitch]
    set centre [snap_up [expr {$die_width * $stage / 4.0}] $x_pitch]
    set region [odb::dbRegion_create $block thru_stage$stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu [expr {$centre - $width / 2}]] [to_dbu $fence_bottom] \
        [to_dbu [expr {$centre + $width / 2}]] [to_dbu $fence_top]
    set group [odb::dbGroup_create $region thru_stage$stage]
    foreach register $registers {
        $group addInst $register
    }
    puts "pass-through stage $stage: [llength $registers] registers in a fence $width um wide at x = $centre um"
    set stage_nets [lmap register $registers { [$register findITerm Q] getNet }]
}
set ending [concat {*}[lmap net $stage_nets { lmap bterm [$net getBTerms] { $bterm getName } }]]
if {[llength [lsearch -all -inline $ending thru_out*]] != [llength $stage_nets]} {
    error "the third pass-through stage does not drive thru_out"
}

# POWER GRID

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe rails, TopMetal1 pairs and TopMetal2 over the whole die. The
# TopMetal1 pairs repeat 24 times per partition pitch, and one pair
# stands in the middle of each channel, where it runs the full height and
# joins the TopMetal2 straps over the partitions to those over the stripe.
# TopMetal2 runs out to the west and east edges, where the supply is fed.
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pair_pitch [expr {([lindex $partition_x 1] - [lindex $partition_x 0]) / 24.0}]
set pair_offset [expr {fmod(($channel_west + $channel_east) / 2.0 - 3.5 - $core_x, $pair_pitch)}]

# The strap pair nearest the partitions' top edge lies wholly above or below it
set strap_offset [expr {fmod($stripe_bottom + 20.0 - $core_y, $strap_pitch / 2.0)}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 3.0 -pitch $pair_pitch -offset $pair_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4 and are crossed on Metal5
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions bring their own TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells {me_search} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# REPORTS

set report [open $build/reports/2_floorplan.txt w]
puts $report "die $die_width x $die_height um, core margin $margin um, $bottom_margin um at the south"
puts $report "stripe from y = $stripe_bottom to $core_top um"
foreach inst [concat $partitions $current_buffer $dual_prime] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-32s %9.2f %9.2f %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
puts $report "channels [lmap a [lrange $partition_x 0 2] b [lrange $partition_x 1 3] { format %.2f [expr {$b - $a - $partition_width}] }] um"
puts $report "north pin gap from x = $north_gap_west to $north_gap_east um"
puts $report "scan flops swapped: $swapped"
foreach net {VDD VSS} {
    puts $report "$net fed on TopMetal2 at x = 1.0 and [expr {$die_width - 1.0}] um, y = [strap_ends $net]"
}
close $report

write_db $build/2_floorplan.odb

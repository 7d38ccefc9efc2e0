# REGISTERS THAT THE REPAIR ADDS
# Each new register of the current RTL stands beside a register of the
# start whose clock, reset and scan enable it shares, and goes into the scan
# chain just ahead of it. Its data pin starts tied low, and the patch gives
# it its cone.
set repair_registers {
    {u_fetch.started$_DFF_PP0_} {u_fetch.complete$_DFF_PP0_}
}

proc add_repair_registers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added {}
    foreach {name beside} $::repair_registers {
        set model [$block findInst $beside]
        if {$model eq "NULL"} {
            error "repair: no register $beside in the start"
        }
        set flop [odb::dbInst_create $block [$model getMaster] $name]
        foreach pin {CLK RESET_B SCE SCD} {
            set net [[$model findITerm $pin] getNet]
            [$flop findITerm $pin] connect $net
            touch $net
        }
        set output [odb::dbNet_create $block [string range $name 0 [string first {$} $name]-1]]
        [$flop findITerm Q] connect $output
        [$model findITerm SCD] disconnect
        [$model findITerm SCD] connect $output
        touch $output

        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "[$output getName]_tie"]
        set data [odb::dbNet_create $block "[$output getName]_data"]
        [$tie findITerm L_LO] connect $data
        [$flop findITerm D] connect $data
        touch $data

        foreach inst [list $flop $tie] {
            $inst setLocation {*}[$model getLocation]
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        puts "REPAIR register $name beside $beside, ahead of it in its scan chain"
    }
    return $added
}

# Deliberate test bug: cuts scan chain CHAIN of the database DB at the scan
# input of its flop number FLOP. Run it only in a copy of the project.
read_db $::env(DB)
set block [ord::get_db_block]
set chain $::env(CHAIN)
set count $::env(FLOP)

# Scan input of the next flop on a net, through buffers and inverters
proc next_scan_input {net} {
    foreach load [$net getITerms] {
        set name [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {$name eq "SCD" && [string match sg13g2_sdf* $master]} {
            return $load
        }
        if {$name eq "A" && [regexp {^sg13g2_(buf|inv|dlygate\w*|dlyb\w*)_} $master]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_scan_input [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# WALK THE CHAIN
set port [$block findBTerm "scan_in\[$chain\]"]
if {$port eq "NULL"} {
    error "no port scan_in\[$chain\]"
}
set net [$port getNet]
for {set index 1} {$index <= $count} {incr index} {
    set input [next_scan_input $net]
    if {$input eq ""} {
        error "chain $chain ends after flop [expr {$index - 1}] of $count"
    }
    set flop [$input getInst]
    set net [[$flop findITerm Q] getNet]
}

# CUT
puts "break_chain: scan input of [$flop getName], flop $count of chain $chain, taken off [[$input getNet] getName]"
$input disconnect
write_db $::env(DB)

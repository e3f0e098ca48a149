# ==============================================================================
# scan_break.tcl : slice with one scan flop cut off scan_en
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain $::env(CHECK_CHAIN)

# The next scan flop or scan_out port behind a net, through buffers and
# inverters
proc next_element {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            continue
        }
        if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
            set found [next_element [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Flops of the chain
# ------------------------------------------------------------------------------

set port [$block findBTerm "scan_in\[$chain\]"]
if {$port eq "NULL"} {
    utl::error FLW 92 "No port scan_in\[$chain\]."
}
set flops {}
set seen  {}
set kind  ""
set net   [$port getNet]
while {$net ne "NULL"} {
    lassign [next_element $net] kind object
    if {$kind ne "flop" || [dict exists $seen $object]} break
    lappend flops $object
    dict set seen $object 1
    set net [[$object findITerm QN] getNet]
}
if {$kind ne "port"} {
    utl::error FLW 93 "Chain $chain breaks after [llength $flops] flops."
}

# ------------------------------------------------------------------------------
# Scan enable removed from the middle flop
# ------------------------------------------------------------------------------

# A floating SE leaves the flop's next state unknown wherever D and SI differ,
# and the chain loses every bit shifted through it.
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SE] disconnect
utl::info FLW 94 "Chain $chain: SE of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops], disconnected."

write_db $::env(CHECK_BROKEN_DB)

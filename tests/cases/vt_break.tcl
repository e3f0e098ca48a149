# ==============================================================================
# vt_break.tcl : slice with too many cells swapped to SLVT
# ==============================================================================

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set share 45.0

# ------------------------------------------------------------------------------
# Counted cells
# ------------------------------------------------------------------------------

set cells {}
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set wanted [expr {int(ceil($share / 100.0 * [llength $cells]))}]

# ------------------------------------------------------------------------------
# LVT and RVT cells to their SLVT twins
# ------------------------------------------------------------------------------

foreach inst $cells {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    if {[$inst swapMaster $master]} {
        incr slvt
    }
}
if {$slvt < $wanted} {
    utl::error FLW 90 "Only $slvt of [llength $cells] cells could be made SLVT, $wanted wanted."
}
utl::info FLW 91 [format "%d of %d cells are SLVT (%.1f %%)." $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]

write_db $::env(CHECK_BROKEN_DB)

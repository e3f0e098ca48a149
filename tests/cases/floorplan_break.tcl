# ==============================================================================
# floorplan_break.tcl : placed slice with two planted floorplan faults
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# East pruning macro mirrored, so its pins face the partition edge
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {$macro eq "" || [[$inst getBBox] xMin] > [[$macro getBBox] xMin]} {
        set macro $inst
    }
}
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# clk moved from the spine edge to the north edge
set clock [$block findBTerm clk]
set pin [lindex [$clock getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x1 [$shape xMin]
set x2 [$shape xMax]
set depth [expr {[$shape yMax] - [$shape yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $clock]
odb::dbBox_create $pin $layer $x1 [expr {$top - $depth}] $x2 $top
$pin setPlacementStatus PLACED

write_db $::env(CHECK_BROKEN_DB)

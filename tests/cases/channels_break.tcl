# ==============================================================================
# channels_break.tcl : top with the north-east slice moved east
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shift 6.0

# u_slice1 moved east, away from u_slice0
set slice [$block findInst u_slice1]
if {$slice eq "NULL"} {
    utl::error FLW 95 "No instance u_slice1 in the top."
}
set status [$slice getPlacementStatus]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + round($shift * $dbu)}] $y
$slice setPlacementStatus $status
utl::info FLW 96 [format "u_slice1 moved %.2f um east." $shift]

write_db $::env(CHECK_BROKEN_DB)

# ==============================================================================
# pin_delay_break.tcl : top with delay cells before one partition pin
# ==============================================================================

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
lassign [split $::env(CHECK_PIN) /] instance_name pin_name
set cell  $::env(CHECK_DELAY_CELL)
set count $::env(CHECK_DELAY_COUNT)

# ------------------------------------------------------------------------------
# Pin and delay cell
# ------------------------------------------------------------------------------

set instance [$block findInst $instance_name]
if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} {
    utl::error FLW 97 "No partition $instance_name in the top."
}
set iterm [$instance findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 98 "$::env(CHECK_PIN) is not connected."
}
set master [$db findMaster $cell]
if {$master eq "NULL"} {
    utl::error FLW 99 "No cell $cell."
}
lassign [$iterm getAvgXY] found x y
if {!$found} {
    lassign [$instance getLocation] x y
}

# ------------------------------------------------------------------------------
# Chain between the pin and its net
# ------------------------------------------------------------------------------

# The cells are stacked on the pin, and the chain adds cell delay with almost
# no wire. Nets get their own names because Verilog forbids an instance and
# a net of one name.
set net [$iterm getNet]
$iterm disconnect
for {set i 0} {$i < $count} {incr i} {
    set delay [odb::dbInst_create $block $master fault_delay_$i]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_${i}_y]
    [$delay findITerm Y] connect $net
}
$iterm connect $net
utl::info FLW 100 "$count $cell cells before $::env(CHECK_PIN)."

write_db $::env(CHECK_BROKEN_DB)

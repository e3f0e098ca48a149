# ==============================================================================
# route.tcl : mdf_slice routing layers and fill cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set route_signal_layers     M2-M6
set route_clock_layers      M4-M6
set route_layer_adjustment  0.25
# The router kept M2 and M3 at 43% and 50% with M5 and M6 below 18%, so the
# lower layers are derated harder to move wiring up.
set route_extra_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold is repaired 10 ps past zero at global route, because extraction after
# detailed routing read the slice's hold 6.4 ps worse than the global route's
# estimate (slice-route-11).
set route_setup_margin 0
set route_hold_margin  10

# The ECO repairs hold to 5 ps on extracted parasitics, in both rounds, the
# margin of the tree stage, because flat timing can read hold inside a
# partition a few ps worse than the partition alone. In signoff-04 the routed
# slice's extraction read its worst hold at 6.5 ps with no slew miss, so
# both rounds keep the routed database.
set eco_extracted_hold_margin 5.0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each Vt flavour needs fill of its own implant, or the filler stops with
# DPL-0050 beside the first cell that has none.
set fill_cells {}
foreach tag $vt_tags {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$tag
    }
}

# ------------------------------------------------------------------------------
# Clock nets without non-default rules
# ------------------------------------------------------------------------------

# With the tree's double-spacing rules on its 233 nets, the router's first
# pass took 27 minutes at 8 threads and its second 43, and 768 violations were
# left after the third, most of them in 15 x 10 um beside the per-port MAC and
# VLAN clock gates. Without the rules the first two passes took 5 and 6
# minutes at 12 threads and left 634, so the rules are taken off every net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ==============================================================================
# route.tcl : mdf_top routing layers and fill cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals and clock stop at the specification's top layer, M7, and M8 and M9
# carry only the grid. The lookup takes every layer up to M6, so the top's
# west-east nets run through the free regions above and below it, as the
# clock's west branch does. Clock nets keep to M6 and M7, which the tree's
# estimates assume, because the branch is too long for the resistance of the
# lower layers.
set route_signal_layers     M2-M7
set route_clock_layers      M6-M7
set route_layer_adjustment  0.25
set route_extra_adjustments {}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set route_setup_margin 0
set route_hold_margin  12

# The ECO stage repairs slew 25% inside the limit. After its repair at 10%,
# the top's nets were all routed again, and three pins came out up to 11%
# over the limit at SS (signoff-01).
set eco_slew_margin 25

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

# The global router stopped in its maze stage on a congested net at the west
# end of the spine (GRT-0183, heap underflow) while it was also disabling the
# tree's double-spacing rules there to relieve congestion. The rules are
# taken off every net before routing instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ------------------------------------------------------------------------------
# Legalizer reach
# ------------------------------------------------------------------------------

# Repair places a buffer on the straight line between a net's pins, which for
# a west-east net may lie over the lookup, up to 50 um from its nearest edge.
# The legalizer's default reach of 500 sites and 100 rows (27 um) then finds
# no site (DPL-0036 on a repair buffer, top-route-04). The route and ECO
# stages of the top therefore legalize with a reach of 120 um, enough to
# leave the lookup from its centre.
if {[info commands stock_detailed_placement] eq ""} {
    rename detailed_placement stock_detailed_placement
    proc detailed_placement {args} {
        stock_detailed_placement -max_displacement {120 120} {*}$args
    }
}

# ==============================================================================
# route.tcl : mdf_top routing layers and fill cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M8 carries the west branch of the clock and the west-east nets over the
# lookup, which routes only up to M6. Placement and repair estimate those
# nets as straight lines, which only M8 can follow there. M9 carries only
# the grid.
set route_signal_layers     M2-M8
set route_clock_layers      M6-M8
set route_layer_adjustment  0.25
set route_extra_adjustments {}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set route_setup_margin 0
set route_hold_margin  12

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

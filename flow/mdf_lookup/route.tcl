# ==============================================================================
# route.tcl : mdf_lookup routing layers and fill cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set route_signal_layers     M2-M6
set route_clock_layers      M4-M6
set route_layer_adjustment  0.25
set route_extra_adjustments {}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set route_setup_margin 0
set route_hold_margin  10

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
